# Register-file region of a placed database, and its share of the core

source [file join [file dirname [info script]] caltrg.tcl]

read_db $::env(CALTRG_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [caltrg_core] core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]

proc centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [expr { max(1, [llength $insts]) }]
  return [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]]
}

# The register file's cells, found by their unit
set paths [caltrg_unit_paths caltrg_regfile]
if { [llength $paths] != 1 } {
  puts "FAIL: expected one caltrg_regfile instance, found [llength $paths]"
  exit 1
}
set cells {}
set repair {}
foreach inst [caltrg_unit_insts [lindex $paths 0]] {
  if { [regexp {/(fanout|split|rebuffer|wire|place|clone|gain|buffer|hold)\d+$} [$inst getName]] } {
    lappend repair $inst
  } else {
    lappend cells $inst
  }
}

# Its region, the one whose group holds those cells
set fence ""
foreach inst $cells {
  set group [$inst getGroup]
  if { $group ne "NULL" && [$group getRegion] ne "NULL" } {
    set fence [$group getRegion]
    break
  }
}
if { $fence eq "" } {
  puts "FAIL: no region holds the register file"
  exit 1
}
set area 0.0
set boxes {}
foreach box [$fence getBoundaries] {
  lappend boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  set area [expr { $area + [$box getDX] * [$box getDY] / double($dbu) / $dbu }]
}
set share [expr { 100.0 * $area / $core_area }]

set outside 0
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr { $cell_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu }]
  set inside 0
  foreach region $boxes {
    lassign $region x0 y0 x1 y1
    if { [$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu) && \
      [$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu) } {
      set inside 1
    }
  }
  if { !$inside } {
    incr outside
  }
}

# Buffers that repair added under the register file's name join no group, so
# they are counted but not held to the region.
set repair_outside 0
foreach inst $repair {
  set box [$inst getBBox]
  set inside 0
  foreach region $boxes {
    lassign $region x0 y0 x1 y1
    if { [$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu) && \
      [$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu) } {
      set inside 1
    }
  }
  if { !$inside } {
    incr repair_outside
  }
}

# Readers, which belong on the east side
lassign [centre $cells] fence_x fence_y
set readers {}
foreach module {caltrg_layer_sum caltrg_moment} {
  foreach path [caltrg_unit_paths $module] {
    lassign [centre [caltrg_unit_insts $path]] x y
    lappend readers [format "%s at (%.1f, %.1f), %+.1f um east of the register file" $path $x $y \
      [expr { $x - $fence_x }]]
  }
}

puts "Register-file region [$fence getName], [$fence getRegionType]"
foreach region $boxes {
  puts [format "  box %.2f %.2f %.2f %.2f um" {*}$region]
}
puts [format "  %.0f um2, %.2f%% of the %.0f um2 core" $area $share $core_area]
puts [format "  %d cells of %.0f um2, %.1f%% of the region, %d outside it" \
  [llength $cells] $cell_area [expr { 100.0 * $cell_area / $area }] $outside]
puts "  [llength $repair] repair buffers, $repair_outside of them outside"
foreach line $readers {
  puts "  reader $line"
}

if { $share >= 15.0 || $outside > 0 } {
  puts "FAIL: register-file region at [format %.2f $share]% of the core, $outside cells outside"
  exit 1
}
puts "register-file region within its limits"
