# Timing repair against the built tree

source [file join [file dirname [info script]] groups.tcl]

# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before any repair. SDC_FILE is no longer
# set at this stage, hence our own CALTRG_SDC.
set ::clock_tree_built 1
read_sdc $::env(CALTRG_SDC)
estimate_parasitics -placement

report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper

# Repair buffers join the fences of their units or of their loads
source [file join [file dirname [info script]] group_buffers.tcl]
caltrg_join_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
