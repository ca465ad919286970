# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] groups.tcl]
set results $::env(RESULTS_DIR)

# The routed design, with the SDC read once with the tree in place
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(CALTRG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics as routed, extracted in a session of their own because
# extraction drops the router's patches from the database
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_route_$corner.spef
}
puts "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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
# The incremental global route is opened first, since every resizer move
# calls into the global router and crashes before it is. The resizer then
# works on placement estimates, and setup is mended by sizing up only,
# because buffering estimates from the partial routes of a database read
# afresh and stops (RSZ-0074).
# The global router's layers and capacities are session settings, so they
# are set again as the route stage set them.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
repair_timing_helper -setup -sequence "sizeup" -skip_pin_swap
repair_timing_helper -hold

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
source [file join [file dirname [info script]] group_buffers.tcl]
caltrg_join_groups
# Where a resized or new cell finds no room among locked neighbours
# (DPL-0017), only the locked cells within about 30 um of the changed ones are
# freed, so the rest keep their routes.
if { [catch { detailed_placement } message] } {
  puts "Locked legalization failed: $message"
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr { 30 * $dbu }]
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
  puts "Freed $freed locked cells next to the changed ones"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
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

# A few rerouted nets may meet a full global-route tile. The detailed router
# resolves that, so the incremental route goes on and reports it.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
for { set round 0 } { $round < 3 && [check_antennas] > 0 } { incr round } {
  repair_antennas -ratio_margin $::env(CALTRG_ANTENNA_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# Timing on the new routes, after the database is written
foreach {corner spef} [caltrg_extract $results/6_1_fill] {
  read_spef -corner $corner $spef
}
puts "After the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
