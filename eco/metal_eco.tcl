# Release 1.6 change on release 1.5's routed database, made with spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(CALTRG_ECO_BASE)
set work $::env(CALTRG_ECO_WORK)
read_db $base/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_def $work/base.def

proc read_extracted { stem } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Timing as routed
# The parasitics are read before the SDC, as sign-off and flow/eco.tcl read
# them, because the SDC places the port budgets' reference pins on the
# clocks' arrivals when it is read.
read_extracted $work/base
set ::clock_tree_built 1
read_sdc $::env(CALTRG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The estimator must be set up on the whole design before it can estimate
# single nets, and the extracted figures are then read over its estimates.
estimate_parasitics -placement
read_extracted $work/base

proc report_state { title } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
  puts $title
  puts [format "  setup slow: wns %.3f tns %.3f" [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow]]
  puts [format "  hold fast: wns %.3f tns %.3f" [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast]]
  puts "  violations: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]\
    fanout [sta::max_fanout_violation_count]"
}
report_state "Release 1.5 as routed, extracted"

source [file join [file dirname [info script]] spares.tcl]

# Connections as routed
set connections [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set connections [$net getName] [net_pins $net]
  }
}

# The two rules
set and_masters {sg13g2_and2_[0-9]+}
set held_low [find_register trigger/held_energy\[0\]]
set held_high [find_register trigger/held_energy\[1\]]
set strobe_high [find_register trigger/trig_energy_o\[1\]]
set word_0 [find_register trigger/trig_word_o\[0\]]
set word_4 [find_register trigger/trig_word_o\[4\]]

# energy_bits[1] becomes energy_bits[0] && (T >= threshold_high). Every load
# of the comparator's net moves behind one AND2, which serves both registers
# where the strobe's logic reads that net.
set energy_low [[$held_low findITerm D] getNet]
set energy_high [source_net [[$held_high findITerm D] getNet]]
set loads [loads_of $energy_high]
set cells [list [[driver_of $energy_high] getInst] [[driver_of $energy_low] getInst]]
foreach load $loads {
  lappend cells [$load getInst]
}
set spare [nearest_spare $and_masters $cells]
set energy_new [connect_spare $spare [list A $energy_high B $energy_low] $loads energy_high]

# Synthesis may feed the strobe from the comparator's inverse, and then the
# strobe's data input gets an AND2 of its own with energy_bits[0].
set strobe_data [[$strobe_high findITerm D] getNet]
if { [lsearch -exact [fanin_nets $strobe_data 6] $energy_new] < 0 } {
  puts "trig_energy_o\[1\] does not read the new energy_bits\[1\], so its data input is gated too"
  set strobe_pin [$strobe_high findITerm D]
  set cells [list [[driver_of $strobe_data] getInst] [[driver_of $energy_low] getInst] $strobe_high]
  set spare [nearest_spare $and_masters $cells]
  connect_spare $spare [list A $strobe_data B $energy_low] [list $strobe_pin] energy_strobe
}

# Trigger-word bit 4 becomes in_cone && held_energy[0], which is the AND of
# the data inputs of trig_word_o[4] and trig_word_o[0].
set word_4_pin [$word_4 findITerm D]
set word_4_data [$word_4_pin getNet]
set word_0_data [[$word_0 findITerm D] getNet]
set cells [list [[driver_of $word_4_data] getInst] [[driver_of $word_0_data] getInst] $word_4]
set spare [nearest_spare $and_masters $cells]
connect_spare $spare [list A $word_4_data B $word_0_data] [list $word_4_pin] word_cone

# Nets whose pins changed
proc changed_nets {} {
  global connections
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net] } {
      lappend nets $net
    }
  }
  return $nets
}

# Estimates for the changed nets
# Every other net keeps its extracted parasitics. Each changed net is
# estimated from placement, which for a net of a few pins is close to what
# the router gives it on Metal2 to Metal4.
proc estimate_changed {} {
  foreach net [changed_nets] {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net ne "NULL" && $sta_net ne "" } {
      est::estimate_parasitic_net $sta_net
    }
  }
}
estimate_changed
report_state "After the change, changed nets estimated"

# Slew and capacitance
# A changed net over its limit gets the nearest free spare buffer beside its
# driver, and its loads more than 50 um from the driver move behind it.
proc violating_nets {} {
  global work
  report_check_types -max_slew -max_capacitance -violators > $work/electrical.rpt
  set file [open $work/electrical.rpt]
  set lines [split [read $file] "\n"]
  close $file
  set nets [dict create]
  set section ""
  foreach line $lines {
    if { [regexp {^max (slew|capacitance)} $line -> section] || ![string match "*VIOLATED*" $line] } {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if { $pin ne "NULL" && $pin ne "" } {
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin ne "NULL" && [$db_pin getNet] ne "NULL" } {
        dict set nets [[$db_pin getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}
set buffer_masters {sg13g2_buf_(4|8|16)}
set far [expr { 50 * $dbu }]
set changed [dict create]
foreach net [changed_nets] {
  dict set changed [$net getName] 1
}
set split 0
foreach name [violating_nets] {
  if { ![dict exists $changed $name] } {
    continue
  }
  set net [$block findNet $name]
  set driver [[driver_of $net] getInst]
  set loads {}
  foreach load [loads_of $net] {
    if { [distance [location $driver] [location [$load getInst]]] > $far } {
      lappend loads $load
    }
  }
  if { [llength $loads] == 0 } {
    puts "Net $name is over its limit with every load within 50 um of the driver"
    continue
  }
  set spare [nearest_spare $buffer_masters [list $driver]]
  connect_spare $spare [list A $net] $loads buffer_$split
  incr split
}
if { $split > 0 } {
  estimate_changed
  report_state "After spare buffers, changed nets estimated"
}

# Hold
# An endpoint behind a changed net with less hold slack than the flow's
# margin gets the nearest free spare delay cell in front of its pin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_masters {sg13g2_dlygate4sd[13]_1}
proc worst_ends { path_delay corner } {
  set through {}
  foreach net [changed_nets] {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net ne "NULL" && $sta_net ne "" } {
      lappend through $sta_net
    }
  }
  set ends {}
  foreach path_end [find_timing_paths -through $through -path_delay $path_delay -corner $corner \
    -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [expr { [$path_end slack] * 1e9 }]]
  }
  return $ends
}
set delayed 0
foreach end [worst_ends min fast] {
  lassign $end name slack
  puts [format "Hold through the changed nets, fast, estimated: %s %.3f ns" $name $slack]
  if { $slack >= $hold_margin } {
    continue
  }
  set pin [sta::sta_to_db_pin [sta::find_pin $name]]
  set spare [nearest_spare $delay_masters [list [$pin getInst]]]
  connect_spare $spare [list A [$pin getNet]] [list $pin] delay_$delayed
  incr delayed
}
if { $delayed > 0 } {
  estimate_changed
  report_state "After spare delay cells, changed nets estimated"
}

# Setup
# No spare can take delay out of a path, so a changed path that misses setup
# stops the stage here.
set worst_setup ""
foreach end [worst_ends max slow] {
  lassign $end name slack
  if { $worst_setup eq "" || $slack < $worst_setup } {
    set worst_setup $slack
  }
}
puts [format "Worst setup slack through the changed nets, slow, estimated: %.3f ns" $worst_setup]
if { $worst_setup < 0 } {
  utl::error FLW 943 "A changed path misses setup"
}

# Wires to route again
# Every net whose pins changed loses its wire, and so does any net of two or
# more pins that has none, so that nothing is left open.
set touched {}
foreach net [changed_nets] {
  lappend touched $net
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [lsearch -exact $touched $net] >= 0 } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts "Net [$net getName] has no wire in the routed database"
    lappend touched $net
  }
}
set file [open $work/touched.txt w]
foreach net $touched {
  puts $file [$net getName]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
close $file
set file [open $work/cells.txt w]
puts $file [join [lsort -unique $changed_cells] "\n"]
close $file
puts "Cells reconnected: [llength [lsort -unique $changed_cells]]"
puts "Nets to route: [llength $touched]"

write_db $work/patched.odb
write_def $work/patched.def
