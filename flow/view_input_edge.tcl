# Input edges that the hand-off SDC's port drivers give, at the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set views $::env(CALTRG_VIEWS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/caltrg_$corner.spef
read_sdc $views/caltrg_func.sdc

set file [open $::env(CALTRG_VIEWS_WORK)/input_edge_$corner.sdc w]
foreach port [all_inputs] {
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property $port slew_${side}_$edge]
      puts $file [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
        $edge $side $slew [get_full_name $port]]
    }
  }
}
close $file
