# Register-file fence in the centre of the core

source [file join [file dirname [info script]] caltrg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [caltrg_core] core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]

set paths [caltrg_unit_paths caltrg_regfile]
if { [llength $paths] != 1 } {
  utl::error FLW 911 "expected one caltrg_regfile instance, found [llength $paths]"
}
set cells [caltrg_unit_insts [lindex $paths 0]]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
}

# Size
# The fence holds its cells at CALTRG_FENCE_DENSITY, but never more than
# CALTRG_FENCE_MAX_SHARE of the core, with scan flops and repair still to come.
set fence_area [expr { min($cell_area / $::env(CALTRG_FENCE_DENSITY), \
  $::env(CALTRG_FENCE_MAX_SHARE) * $core_area) }]
set height [expr { sqrt($fence_area * 1.25) }]
set width [expr { $fence_area / $height }]

# Place
# Taller than wide, so that its east side, where the four read ports go, is
# the long one. Its west side lines up with the second column of calibration
# SRAMs, beside the lanes, which leaves the fit unit room in one piece between
# the readers and the trigger pins on the east.
set row_height 3.78
set site_width 0.48
set west_x $core_x0
foreach path [caltrg_unit_paths caltrg_lane] {
  foreach macro [caltrg_unit_macros $path RM_IHPSG13_1P_256x32_c2_bm_bist] {
    set west_x [expr { max($west_x, [[$macro getBBox] xMin] / double($dbu)) }]
  }
}
set centre_y [expr { ($core_y0 + $core_y1) / 2.0 }]
set x0 [expr { $core_x0 + round(($west_x - $core_x0) / $site_width) * $site_width }]
set x1 [expr { $core_x0 + round(($west_x + $width - $core_x0) / $site_width) * $site_width }]
set y0 [expr { $core_y0 + round(($centre_y - $height / 2 - $core_y0) / $row_height) * $row_height }]
set y1 [expr { $core_y0 + round(($centre_y + $height / 2 - $core_y0) / $row_height) * $row_height }]

set region [odb::dbRegion_create $block regfile_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
  [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
set group [odb::dbGroup_create $region regfile_cells]
foreach inst $cells {
  $group addInst $inst
}

set share [expr { 100.0 * ($x1 - $x0) * ($y1 - $y0) / $core_area }]
puts [format "Register-file fence %.2f %.2f %.2f %.2f, %.1f%% of the core, %d cells of %.0f um2" \
  $x0 $y0 $x1 $y1 $share [llength $cells] $cell_area]

# Readers
# The layer sums and moment unit take all four read ports, so they get a
# region against the fence's east side. Other cells may share it.
set reader_cells {}
foreach module {caltrg_layer_sum caltrg_moment} {
  foreach path [caltrg_unit_paths $module] {
    lappend reader_cells {*}[caltrg_unit_insts $path]
  }
}
set reader_area 0.0
foreach inst $reader_cells {
  set master [$inst getMaster]
  set reader_area [expr { $reader_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
}
set reader_x0 $x1
set reader_x1 [expr { $x1 + round($reader_area / $::env(CALTRG_FENCE_DENSITY) / ($y1 - $y0) / $site_width) * $site_width }]
set readers [odb::dbRegion_create $block reader_region]
$readers setRegionType INCLUSIVE
odb::dbBox_create $readers [expr { round($reader_x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
  [expr { round($reader_x1 * $dbu) }] [expr { round($y1 * $dbu) }]
set reader_group [odb::dbGroup_create $readers reader_cells]
foreach inst $reader_cells {
  $reader_group addInst $inst
}
puts [format "Reader region %.2f %.2f %.2f %.2f, %d cells of %.0f um2" \
  $reader_x0 $y0 $reader_x1 $y1 [llength $reader_cells] $reader_area]
