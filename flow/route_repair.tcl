# Slew, capacitance and antenna repair on the global routes

# Electrical repair runs here, on the global routes, while timing repair waits
# for the ECO. Cells it adds or moves are legalized and their nets rerouted.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
caltrg_join_groups
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# The margin makes repair act on nets within 30% of the limit as well, since
# the detailed routes run longer than the guides.
repair_antennas -iterations 5 -ratio_margin $::env(CALTRG_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
