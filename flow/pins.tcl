# Pin sides from the data flow

source [file join [file dirname [info script]] caltrg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
lassign [caltrg_core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]

# Macro edges that bound the pin bands
set lane_top_of_south $core_y0
set lane_bottom_of_north $core_y1
set lane_east $core_x0
foreach path [caltrg_unit_paths caltrg_lane] {
  foreach inst [caltrg_unit_macros $path $sram_master] {
    lassign [caltrg_bbox $inst] x0 y0 x1 y1
    set lane_east [expr { max($lane_east, $x1) }]
    if { $y0 < ($core_y0 + $core_y1) / 2 } {
      set lane_top_of_south [expr { max($lane_top_of_south, $y1) }]
    } else {
      set lane_bottom_of_north [expr { min($lane_bottom_of_north, $y0) }]
    }
  }
}
set readout_top $core_y0
foreach path [caltrg_unit_paths caltrg_readout] {
  foreach inst [caltrg_unit_macros $path $sram_master] {
    set readout_top [expr { max($readout_top, [lindex [caltrg_bbox $inst] 3]) }]
  }
}

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Front-end stream, west, between the two rows of calibration SRAMs
set margin 10.0
set names [port_names {fe_*}]
set_io_pin_constraint -pin_names $names \
  -region left:[expr { $lane_top_of_south + $margin }]-[expr { $lane_bottom_of_north - $margin }]
puts "West: [llength $names] pins"

# Readout just above the readout SRAMs, trigger above that, both east
# A band gives each pin 3.36 um, eight Metal3 tracks.
set pitch 3.36
set names [port_names {rd_*}]
set readout_y0 [expr { $readout_top + $margin }]
set readout_y1 [expr { $readout_y0 + [llength $names] * $pitch }]
set_io_pin_constraint -pin_names $names -region right:$readout_y0-$readout_y1
puts "East, readout: [llength $names] pins from $readout_y0 to $readout_y1 um"

set names [port_names {trig_*}]
set trigger_y0 [expr { $readout_y1 + $margin }]
set trigger_y1 [expr { $trigger_y0 + [llength $names] * $pitch }]
set_io_pin_constraint -pin_names $names -region right:$trigger_y0-$trigger_y1
puts "East, trigger: [llength $names] pins from $trigger_y0 to $trigger_y1 um"

# AXI4-Lite, clocks, resets and test, north, east of the calibration SRAMs
# Nothing can reach a pin over an SRAM, which blocks Metal1 to Metal4.
set names [port_names {s_axil_* clk_i axi_clk_i rst_ni axi_rst_ni scan_* test_mode_i}]
set north_x0 [expr { $lane_east + $margin }]
set north_x1 [expr { $die_x1 - $margin }]
set_io_pin_constraint -pin_names $names -region top:$north_x0-$north_x1
puts "North: [llength $names] pins from $north_x0 to $north_x1 um"
