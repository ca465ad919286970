# Repair on the global routes

source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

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
# Setup is repaired up to the release's target of +0.40 ns with 0.05 ns to
# spare, here and in the ECO, where the diodes of the antenna repair below
# are seen on extracted parasitics.
global_route -start_incremental
set ::env(SETUP_SLACK_MARGIN) $::env(CALTRG_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold

# Buffers that the repair put at SRAM pins get diodes of their own
caltrg_macro_diodes 100
global_connect
caltrg_legalize_on_routes congestion_repair_timing.rpt

puts "After repair on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The margin makes repair act on nets within 30% of the limit as well, since
# the detailed routes run longer than the guides. The diodes come after the
# timing repair, because repair_design after repair_antennas stops with
# EST-0104 (inconsistent parasitics state), even after a fresh global route
# and estimate. Their load is repaired in the ECO.
repair_antennas -iterations 5 -ratio_margin $::env(CALTRG_ANTENNA_MARGIN)

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
caltrg_report_macro_diodes
