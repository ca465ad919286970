# Closure excerpts of a routed database at one corner

read_liberty $::env(CALTRG_CELL_LIB)
read_liberty $::env(CALTRG_SRAM_LIB)
read_db $::env(CALTRG_ODB)
# The SPEF goes first, as sign-off reads it: the SDC picks its port budgets'
# reference pins by clock arrival when it is read.
read_spef $::env(CALTRG_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CALTRG_SDC)

# Paths between the domains
foreach {from to} {clk axi_clk axi_clk clk} {
  puts "Crossing $from to $to"
  report_checks -path_delay min_max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 4 \
    -format end -digits 3
}
foreach {label through} {
  "table read data" {lanes*table_rdata*}
  "halted" {input_stage/halted*}
  "thresholds" {registers/threshold*}
  "table requests" {registers/table_req*}
} {
  puts "Crossing $label"
  report_checks -path_delay min_max -from [get_cells -hierarchical $through] -format end -digits 3 \
    -group_path_count 2
}

# Calibration SRAM address and data pins
foreach lane {0 1 2 3} {
  set macro "lanes\\\[$lane\\\].lane_unit/table_memory.macro"
  puts "Lane $lane SRAM"
  report_checks -path_delay min -to [get_pins $macro/A_ADDR*] -format end -digits 3 -group_path_count 2
  report_checks -path_delay max -from [get_pins $macro/A_DOUT*] -format end -digits 3 -group_path_count 2
  report_checks -path_delay max -from [get_pins $macro/A_DOUT*] -fields {cap slew fanout} -digits 3
}

# Fit unit
puts "Fit"
report_checks -path_delay max -through [get_pins -hierarchical fit/*] -group_path_count 3 -format end -digits 3

# Electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
