# SRAM placement from the data flow

source [file join [file dirname [info script]] caltrg.tcl]

set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
lassign [caltrg_core] core_x0 core_y0 core_x1 core_y1

# Calibration SRAMs, one per lane, and the two readout banks
set lane_srams {}
foreach path [caltrg_unit_paths caltrg_lane] {
  lappend lane_srams {*}[caltrg_unit_macros $path $sram_master]
}
set readout_srams {}
foreach path [caltrg_unit_paths caltrg_readout] {
  lappend readout_srams {*}[caltrg_unit_macros $path $sram_master]
}
if { [llength $lane_srams] != 4 || [llength $readout_srams] != 2 } {
  utl::error FLW 901 "expected 4 lane and 2 readout SRAMs, found\
    [llength $lane_srams] and [llength $readout_srams]"
}

set sram_width [expr { [[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu) }]
set sram_height [expr { [[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu) }]

proc snap { value pitch origin } {
  return [expr { $origin + round(($value - $origin) / $pitch) * $pitch }]
}

# Gaps between neighbours
# Side by side the macros keep one channel of two halos, which gets a hard
# blockage below. The readout channel is wide enough for the readout logic and
# the capture flip-flops at both banks' pins.
set halo 10.08
set side_gap [expr { 2 * $halo }]
set readout_channel 90.0

# Rows: south and north edges, west
# An SRAM has its pins on the bottom edge in R0, so MX turns them north.
set south_y $core_y0
set north_y [expr { $core_y0 + floor(($core_y1 - $sram_height - $core_y0) / $row_height) * $row_height }]
set second_x [snap [expr { $core_x0 + $sram_width + $side_gap }] $site_width $core_x0]
set placements [list \
  [list [lindex $lane_srams 0] $core_x0 $south_y MX] \
  [list [lindex $lane_srams 1] $second_x $south_y MX] \
  [list [lindex $lane_srams 2] $core_x0 $north_y R0] \
  [list [lindex $lane_srams 3] $second_x $north_y R0]]

# Readout banks: south-east corner, pins facing the shared channel
set east_x [snap [expr { $core_x1 - $sram_width }] $site_width $core_x0]
if { $east_x + $sram_width > $core_x1 } {
  set east_x [expr { $east_x - $site_width }]
}
set upper_y [expr { $core_y0 + ceil(($sram_height + $readout_channel) / $row_height) * $row_height }]
lappend placements \
  [list [lindex $readout_srams 0] $east_x $south_y MX] \
  [list [lindex $readout_srams 1] $east_x $upper_y R0]

foreach placement $placements {
  lassign $placement inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr { round($halo * $dbu) }] [expr { round($halo * $dbu) }] \
    [expr { round($halo * $dbu) }] [expr { round($halo * $dbu) }]
  puts "SRAM [$inst getName] at [caltrg_bbox $inst] $orientation"
}

# Narrow channels
# Facing macro edges, and macro edges facing the core edge, closer than
# channel_limit get a hard placement blockage; the readout channel is left open.
set channel_limit 60.0
set srams [concat $lane_srams $readout_srams]
set readout_pair [lsort [list [lindex $readout_srams 0] [lindex $readout_srams 1]]]
set blockages {}
foreach a $srams {
  lassign [caltrg_bbox $a] ax0 ay0 ax1 ay1
  foreach b $srams {
    if { $a eq $b || [lsort [list $a $b]] eq $readout_pair } {
      continue
    }
    lassign [caltrg_bbox $b] bx0 by0 bx1 by1
    set overlap_y0 [expr { max($ay0, $by0) }]
    set overlap_y1 [expr { min($ay1, $by1) }]
    set overlap_x0 [expr { max($ax0, $bx0) }]
    set overlap_x1 [expr { min($ax1, $bx1) }]
    if { $bx0 >= $ax1 && $bx0 - $ax1 < $channel_limit && $overlap_y1 > $overlap_y0 } {
      lappend blockages [list $ax1 $overlap_y0 $bx0 $overlap_y1]
    }
    if { $by0 >= $ay1 && $by0 - $ay1 < $channel_limit && $overlap_x1 > $overlap_x0 } {
      lappend blockages [list $overlap_x0 $ay1 $overlap_x1 $by0]
    }
  }
  foreach edge [list \
    [list $core_x0 $ay0 $ax0 $ay1] [list $ax1 $ay0 $core_x1 $ay1] \
    [list $ax0 $core_y0 $ax1 $ay0] [list $ax0 $ay1 $ax1 $core_y1]] {
    lassign $edge x0 y0 x1 y1
    if { $x1 > $x0 && $y1 > $y0 && min($x1 - $x0, $y1 - $y0) < $channel_limit } {
      lappend blockages $edge
    }
  }
}
foreach region $blockages {
  create_blockage -region $region
  puts "Placement blockage $region"
}
