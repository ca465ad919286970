# Liberty model of the routed block at the one corner loaded

# With both corners in one session the fast model would take the slow
# corner's clock-to-output, so make runs this once for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set views $::env(CALTRG_VIEWS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/caltrg_$corner.spef

# The model's SDC has no driving cell on the inputs. The cell's delay would
# otherwise enter every arc and count twice at the top.
set ::clock_tree_built 1
read_sdc $::env(CALTRG_MODEL_SDC)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name caltrg_$corner -cell_name caltrg $views/caltrg_$corner.lib
