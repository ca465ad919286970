# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] groups.tcl]
set results $::env(RESULTS_DIR)

# The routed design, with the SDC read once with the tree in place
# Each pass reads a routed database and the parasitics extracted from it,
# repairs one mode and writes 6_1_fill. The shift pass repairs only hold,
# which shift times on the reset and test pins. The functional pass repairs
# the electrical limits, setup and hold, and comes last in each round, so
# that it sees every change of the shift pass on extracted parasitics: a
# shift pass that came after it once added two fanout buffers on a
# register-file enable that the functional mode never saw again (-0.124 ns at
# sign-off). The flow repeats the round until neither pass changes a cell.
set source $::env(CALTRG_ECO_FROM)
set mode [file rootname [file tail $::env(CALTRG_ECO_SDC)]]
file delete $::env(REPORTS_DIR)/eco_${mode}_changes.txt
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$source.odb
set block [ord::get_db_block]

proc step_done { name } {
  global step_start
  set now [clock milliseconds]
  puts [format "Step %s: %.1f s" $name [expr { ($now - $step_start) / 1000.0 }]]
  set step_start $now
}

proc read_extracted { stem } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
set step_start [clock milliseconds]

# Parasitics as routed, extracted in a session of their own because
# extraction drops the router's patches from the database. They are read
# before the SDC, as sign-off reads them: the SDC takes each port budget's
# reference pin at the clocks' mean arrival when it is read, and with the
# SDC read first the shift mode took another reference register and read
# rst_ni's hold into its synchronizer at +0.015 ns, which sign-off found at
# -0.014 ns.
read_extracted $results/$source
set ::clock_tree_built 1
read_sdc $::env(CALTRG_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The fanout count crashes (CheckFanouts::check) unless a fanout check has
# been reported in the session, so the full report is written first.
proc report_eco { title stem } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/${stem}_electrical.rpt
  puts $title
  puts [format "setup slow: wns %.3f tns %.3f" [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow]]
  puts [format "hold fast: wns %.3f tns %.3f" [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast]]
  puts "violations: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]\
    fanout [sta::max_fanout_violation_count]"
}
report_eco "Before the $mode ECO" eco_${mode}_before
step_done load

# Cells and connections as routed
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Repair
# The global router's layers and capacities are session settings, so they
# are set again as the route stage set them.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_capacity.tcl]
remove_fillers
global_route -start_incremental

# After read_db the router holds no routes, only the guides in the database,
# and the resizer buffers along the router's routes. Any net it buffers then
# stops the run (RSZ-0074). Estimating from the global routes loads the guides
# into the router. The extracted parasitics are read again over the estimate,
# so that repair starts from the routed figures and only changed nets are
# estimated.
# That serves the first round. After a functional pass with antenna repair,
# the database's guides of some nets no longer lead to all their pins, and
# the second round stopped on one (RSZ-0074 on registers/_0583_: found route
# to 1 pins, expected 2). Later rounds change only a few nets, so they
# estimate those from placement.
set round $::env(CALTRG_ECO_ROUND)
if { $round == 1 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_extracted $results/$source
step_done open

# Root chain of axi_clk on the routed trees
# The tree stage sizes the chain on placement estimates and leaves clk 0.2 ns
# behind axi_clk there for what routing takes off clk. That shift was 0.18 to
# 0.21 ns in earlier builds but 0.08 ns in the first layout of release 1.7,
# which left clk 0.103 ns behind at slow. Where the slow gap is more than
# 0.05 ns off, the chain's first cell, which drives only the next one, takes
# whichever of the tree stage's cells brings the gap nearest to zero.
if { $mode eq "caltrg_func" } {
  set port_net [[$block findBTerm axi_clk_i] getNet]
  set first ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [string match axi_clock_delay_* [[$iterm getInst] getName]] } {
      set first [$iterm getInst]
    }
  }
  set gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow] }]
  puts [format "axi_clk root chain: clk - axi_clk %+.3f ns slow on extracted parasitics" $gap]
  if { $first ne "" && abs($gap) > 0.05 } {
    set cell [get_cells [$first getName]]
    set best [list [[$first getMaster] getName] $gap]
    foreach master { sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 } {
      replace_cell $cell $master
      set trial [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow] }]
      if { abs($trial) < abs([lindex $best 1]) } {
        set best [list $master $trial]
      }
    }
    replace_cell $cell [lindex $best 0]
    puts [format "axi_clk root chain: %s takes %s, clk - axi_clk %+.3f ns slow, %+.3f ns fast" \
      [$first getName] [lindex $best 0] [lindex $best 1] \
      [expr { [mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast] }]]
  }
}

# Hold delay cells go in with a margin of 0.1 ns, because a trial of this
# ECO lost 95 ps of hold between the estimates of the rerouted nets and their
# extraction. The shift pass takes a small margin of 0.03 ns: its delay cells
# sit on paths that the functional mode also times at 137.5 MHz, where the
# shift SDC cannot see their cost. With 0.1 ns, when the shift pass still came
# last, it delayed fe_valid_i into the input clock gate and left func setup
# at -0.143 ns; the functional pass now follows it and sees such a cost. Setup is repaired up to
# the release's target of +0.40 ns with 0.05 ns of margin, since the nets
# that repair changes are judged on estimates. Later rounds
# repair hold with 0.05 ns: they start from extracted hold slack, and with
# 0.1 ns each round would again delay every endpoint that the first left
# between 0.05 and 0.1 ns, and the rounds would not settle.
if { $mode ne "caltrg_func" } {
  set ::env(HOLD_SLACK_MARGIN) 0.03
} elseif { $round == 1 } {
  set ::env(HOLD_SLACK_MARGIN) 0.1
} else {
  set ::env(HOLD_SLACK_MARGIN) 0.05
}
set ::env(SETUP_SLACK_MARGIN) $::env(CALTRG_SETUP_MARGIN)
# Electrical limits with some margin, since rerouted nets run longer than
# their guides. The limits hold in every mode and are repaired in the
# functional pass, which comes last; repair there also mends the fanout that
# the diodes of an earlier antenna repair add (a fanout buffer with 8 loads
# got 8 diodes in one trial).
# Later rounds repair only nets over the limits. They read every unchanged
# net as routed, and with the margin each round again found the lane 0 and 1
# SRAM data inputs at 0.49 to 0.57 ns (limit 0.60 ns), buffered a few more of
# them, and so took hold at those inputs below the margin of the next round.
set electrical_margin [expr { $round == 1 ? 20 : 0 }]

# Diodes on full nets
# An antenna diode is one more load on its net, and on a net that a fanout
# repair had filled to the limit of 8 it broke the limit. repair_design then
# split the net without regard to the diode, the pin that the diode protects
# could land behind the new buffer without it, and that net took a diode of
# its own in the next pass, round after round. Here the other loads move
# behind a buffer instead, and each diode stays with the pin next to it.
if { $mode eq "caltrg_func" } {
  set split 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_antennanp" || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
        lappend diodes [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if { [llength $loads] + [llength $diodes] <= 8 || [$inst getName] ne [[lindex $diodes 0] getName] } {
      continue
    }
    set kept {}
    foreach diode $diodes {
      lassign [$diode getLocation] diode_x diode_y
      set nearest ""
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr { abs($x - $diode_x) + abs($y - $diode_y) }]
        if { $nearest eq "" || $distance < $best } {
          set nearest $iterm
          set best $distance
        }
      }
      lappend kept $nearest
    }
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      if { [lsearch -exact $kept $iterm] >= 0 } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend moved $iterm
    }
    if { [llength $moved] == 0 } {
      continue
    }
    # The net takes a name of its own, because Verilog and SPEF readers
    # take an instance and a net of one name for the same object.
    set name eco_diode_split_${round}_$split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
    $buffer setPlacementStatus PLACED
    puts "Net [$net getName]: [llength $moved] loads moved behind a buffer, [llength $diodes] diodes kept"
    incr split
  }

  # The new nets get estimates, and every other net its extracted figures
  # again
  if { $split > 0 } {
    estimate_parasitics -placement
    read_extracted $results/$source
  }
}

if { $mode eq "caltrg_func" } {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin \
    -match_cell_footprint -verbose
  step_done repair_design
  repair_timing_helper -setup
  step_done repair_setup
}
repair_timing_helper -hold
step_done repair_hold
report_eco "After the first repair, changed nets estimated" eco_${mode}_repaired

# Remaining electrical violators
# repair_design leaves two kinds of net: those driven by an SRAM output, and
# long nets behind the delay cells that hold repair put ahead of SRAM inputs.
# Each net still over its slew or capacitance limit gets one buffer behind its
# driver. Clock nets are left to the tree. Without a buffer and net name,
# insert_buffer crashes (makeNewInstName).
if { $mode eq "caltrg_func" } {
  set file [open $::env(REPORTS_DIR)/eco_${mode}_repaired_electrical.rpt]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  set buffered [dict create]
  # Names go on from the buffers of earlier rounds
  set named 0
  while { [$block findInst eco_buffer_$named] ne "NULL" || [$block findNet eco_net_$named] ne "NULL" } {
    incr named
  }
  foreach line $lines {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> section] } {
      continue
    }
    if { $section eq "fanout" || ![string match "*VIOLATED*" $line] } {
      continue
    }
    set pin [get_pins [lindex $line 0]]
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if { [dict exists $buffered $name] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      continue
    }
    set count [expr { $named + [dict size $buffered] }]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name eco_buffer_$count \
      -net_name eco_net_$count
    dict set buffered $name 1
  }
  # repair_design leaves SRAM outputs alone, and the report above reads
  # their limit without margin. A lane SRAM output of 64.26 fF (limit 64)
  # was not among its violators, so each SRAM output net over 80% of the
  # SRAM Liberty's max_capacitance (64 fF) at the slow corner gets a buffer
  # too, as the other nets get a 20% margin above. Later rounds take the
  # limit itself, as above.
  set sram_load_limit [expr { 64 * (100 - $electrical_margin) / 100.0 }]
  set scene [sta::find_scene slow]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] \
    -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set name [get_full_name $net]
    set load [expr { [$net capacitance $scene max] * 1e15 }]
    if { [dict exists $buffered $name] || $load <= $sram_load_limit } {
      continue
    }
    puts [format "SRAM output %s drives %.2f fF" [get_full_name $pin] $load]
    set count [expr { $named + [dict size $buffered] }]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name eco_buffer_$count \
      -net_name eco_net_$count
    dict set buffered $name 1
  }
  puts "Buffered after their drivers: [dict size $buffered] nets"
  step_done buffer_remaining

  # The stronger drivers take delay out of the held SRAM input paths
  repair_timing_helper -hold
  step_done repair_hold_again
  report_eco "After repair, changed nets estimated" eco_${mode}_buffered
}

# Buffers and delay cells that repair put at SRAM pins get diodes of their
# own, which the legalization below places with the other new cells
source [file join [file dirname [info script]] macro_diodes.tcl]
caltrg_macro_diodes 100

# Only new and resized cells are legalized. The rest stay where they were
# routed, so that their wires remain valid. Where a resized cell finds no
# room among locked neighbours (DPL-0017), the legalizer may move those too.
set locked {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
set grouped [dict create]
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" } {
    dict set grouped [$inst getName] 1
  }
}
source [file join [file dirname [info script]] group_buffers.tcl]
caltrg_join_groups

# Cells that join the readers' inclusive region only now leave it again. The
# region only guides placement, and two hold buffers of the global route,
# named after the readers, already sat just outside it (DPL-0008).
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if { $group ne "NULL" && ![dict exists $grouped [$inst getName]] && [$group getRegion] ne "NULL" && \
    [[$group getRegion] getRegionType] eq "INCLUSIVE" } {
    $group removeInst $inst
  }
}
# A cell that an earlier pass left outside an exclusive fence stays out of
# its group. group_buffers.tcl joins cells by their names, and a locked cell
# outside the fence then failed the placement check (DPL-0008).
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE" } {
    continue
  }
  foreach inst [$group getInsts] {
    if { [$inst getPlacementStatus] ne "LOCKED" || [dict exists $grouped [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        set inside 1
      }
    }
    if { !$inside } {
      $group removeInst $inst
    }
  }
}

# Where a resized or new cell finds no room among locked neighbours
# (DPL-0017), only the locked cells near the changed ones are freed, so the
# rest keep their routes. A window of 10 um buckets is tried first, and 30 um
# buckets only if that is not enough: with the wide window alone, one
# resized register in the register-file fence once freed 16,003 cells and
# sent 2,526 nets back to the router.
proc free_near_changes { block changed locked size } {
  set bucket [expr { $size * [$block getDbUnitsPerMicron] }]
  set near [dict create]
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    dict set near "[expr { $x / $bucket }],[expr { $y / $bucket }]" 1
  }
  set freed 0
  foreach inst $locked {
    if { [$inst getPlacementStatus] ne "LOCKED" } {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr { $x / $bucket }]
    set row [expr { $y / $bucket }]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if { [dict exists $near "[expr { $column + $dx }],[expr { $row + $dy }]"] } {
          $inst setPlacementStatus PLACED
          incr freed
          break
        }
      }
      if { [$inst getPlacementStatus] eq "PLACED" } {
        break
      }
    }
  }
  puts "Freed $freed locked cells in $size um buckets next to the changed ones"
}
if { [catch { detailed_placement } message] } {
  puts "Locked legalization failed: $message"

  # New cells out of the exclusive fences
  # 36 new cells that had joined the register-file fence found no place among
  # its locked cells, although the fence was 60% full, and outside it they
  # legalized at once. So they leave those fences before any locked cell is
  # freed.
  set left 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE" } {
      continue
    }
    foreach inst [$group getInsts] {
      if { ![dict exists $grouped [$inst getName]] } {
        $group removeInst $inst
        incr left
      }
    }
  }
  puts "New cells left outside the exclusive fences: $left"
  if { [catch { detailed_placement } message] } {
    puts "Locked legalization failed: $message"
    free_near_changes $block $changed $locked 10
    if { [catch { detailed_placement } message] } {
      puts "Locked legalization failed: $message"
      free_near_changes $block $changed $locked 30
      detailed_placement
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
caltrg_report_macro_diodes
step_done detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] } {
    dict set changed $name 1
  }
}

# Nets whose pins changed, or whose cells were added, resized or moved, lose
# their wires and are routed again
proc touches_change { net changed } {
  foreach iterm [$net getITerms] {
    if { [dict exists $changed [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net] && \
    ![touches_change $net $changed] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: [dict size $changed] new, resized or moved cells, $touched nets to route again"
step_done wires

# A few rerouted nets may meet a full global-route tile. The detailed router
# resolves that, so the incremental route goes on and reports it.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt
set drc_report $::env(REPORTS_DIR)/6_eco_${mode}_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
step_done global_route
if { $touched > 0 } {
  detailed_route {*}$route_args
  step_done detailed_route

  # Rerouted long nets can break the antenna rule again. The diodes are routed
  # through the same congested tiles as above, and without -allow_congestion
  # the detailed router then refuses their guides (DRT-0352).
  for { set round 0 } { $round < 3 && [check_antennas] > 0 } { incr round } {
    repair_antennas -ratio_margin $::env(CALTRG_ANTENNA_MARGIN) -allow_congestion
    detailed_route {*}$route_args
  }
  step_done antennas
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${mode}_antennas.log

# The flow repeats the passes until none changes a cell, diodes included
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    dict set changed [$inst getName] 1
  }
}
set file [open $::env(REPORTS_DIR)/eco_${mode}_changes.txt w]
puts $file [dict size $changed]
close $file

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/6_1_fill.odb
if { $mode eq "caltrg_func" } {
  write_sdc -no_timestamp $results/6_1_fill.sdc
}
step_done fill

set violations 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
puts "Detailed-route violations: $violations"

# Timing on the new routes, after the database is written
caltrg_extract $results/6_1_fill
read_extracted $results/6_1_fill
step_done extract
report_eco "After the $mode ECO" eco_${mode}_after
report_design_area
