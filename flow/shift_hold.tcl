# Hold repair in shift mode on a placed database

# Shift is timed by its own SDC, which OpenSTA cannot load beside the
# functional one in a session, so this pass reads the stage's database on
# its own, repairs hold against the shift clocks and writes it back.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] groups.tcl]
read_db $::env(CALTRG_ODB)
set ::clock_tree_built 1
read_sdc $::env(CALTRG_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Shift before hold repair"
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

repair_timing_helper -hold

source [file join [file dirname [info script]] group_buffers.tcl]
caltrg_join_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Shift after hold repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(CALTRG_ODB)
