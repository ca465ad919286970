# Abstract, netlist and constraints of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set views $::env(CALTRG_VIEWS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/caltrg_$corner.spef

# The functional SDC in its sign-off form, with the reference pins of this
# layout's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CALTRG_SDC)
write_sdc -no_timestamp $views/caltrg.sdc

write_verilog -remove_cells [find_physical_only_masters] $views/caltrg.v
write_abstract_lef -bloat_occupied_layers $views/caltrg.lef
