# Repair on the global routes

source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]

proc caltrg_legalize_on_routes { report } {
  caltrg_join_groups
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

puts "Before repair on the global routes"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slew, capacitance and fanout
global_route -start_incremental
repair_design_helper
caltrg_legalize_on_routes congestion_repair_design.rpt

# Setup, then hold
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
caltrg_legalize_on_routes congestion_repair_timing.rpt

puts "After repair on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The margin makes repair act on nets within 30% of the limit as well, since
# the detailed routes run longer than the guides.
repair_antennas -iterations 5 -ratio_margin $::env(CALTRG_ANTENNA_MARGIN)

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
