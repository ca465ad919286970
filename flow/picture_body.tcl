# Drawn inside the GUI session that flow/picture.tcl opens

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
if { [info exists ::env(CALTRG_ROUTED)] } {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
}

# One highlight group for each unit
set group 0
foreach unit {lanes register_file layer_sums moments fit trigger readout registers} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "${unit}*" [$inst getName]] } {
      gui::highlight_inst [$inst getName] $group
    }
  }
  incr group
}

set width [expr { [info exists ::env(CALTRG_PNG_WIDTH)] ? $::env(CALTRG_PNG_WIDTH) : 1600 }]
save_image -width $width $::env(CALTRG_PNG)
