# CALTRG scan shift mode

# Clocks
# The tester runs both clock pins at 25 MHz with a common origin.
create_clock -name clk -period 40.0 [get_ports clk_i]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk_i]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins may arrive up to 100 ps apart, so that skew is added between the domains.
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.32
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.15
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Test ports
# Shift mode holds scan enable and test mode at 1, which also opens every clock gate and lets the
# tester drive both resets through the synchronizer bypass.
set_case_analysis 1 [get_ports scan_en_i]
set_case_analysis 1 [get_ports test_mode_i]

# Port budgets from the mean clock arrival, 40% of the period
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]
set tester_budget [expr {0.4 * 40.0}]

# Ports on clk
# Chains 0 to 6 shift on clk.
set clk_inputs [get_ports {fe_data_i* fe_valid_i rd_ready_i rst_ni scan_en_i test_mode_i scan_in_i[0] scan_in_i[1] scan_in_i[2] scan_in_i[3] scan_in_i[4] scan_in_i[5] scan_in_i[6]}]
set clk_outputs [get_ports {fe_ready_o rd_data_o* rd_last_o rd_valid_o trig_* scan_out_o[0] scan_out_o[1] scan_out_o[2] scan_out_o[3] scan_out_o[4] scan_out_o[5] scan_out_o[6]}]
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_input_delay {*}$clk_edge -max $tester_budget $clk_inputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs
set_output_delay {*}$clk_edge -max $tester_budget $clk_outputs

# Ports on axi_clk
# Chain 7 shifts on axi_clk.
set axi_inputs [get_ports {s_axil_*_i* axi_rst_ni scan_in_i[7]}]
set axi_outputs [get_ports {s_axil_*_o* scan_out_o[7]}]
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_input_delay {*}$axi_edge -max $tester_budget $axi_inputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs
set_output_delay {*}$axi_edge -max $tester_budget $axi_outputs
