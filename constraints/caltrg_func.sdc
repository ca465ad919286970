# CALTRG functional mode

# Clocks
# axi_clk_i is clk_i divided by two in the chip. Both clocks start at time 0, so the paths
# between them are timed over one clk period at the shared edges.
create_clock -name clk -period 7.2727 [get_ports clk_i]
create_clock -name axi_clk -period 14.5454 [get_ports axi_clk_i]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip delivers the two clock pins up to 100 ps apart, so that skew is added between the domains.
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
# Sign-off holds scan_en_i and test_mode_i at 0 here. The flow leaves them free, because the
# resizer skips a net held constant and would leave the scan-enable and test-mode trees, which
# reach every flip-flop, unbuffered. Shift is timed, and its hold repaired, with its own SDC.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en_i]
    set_case_analysis 0 [get_ports test_mode_i]
} else {
    # An input with no arrival leaves every load at infinite slack, and the
    # resizer's rebuffering of the scan-enable tree (3,660 loads) then stopped
    # with RSZ-2008 on some placements. A zero delay gives the tree finite
    # slack without holding it to any budget, and global placement leaves
    # the net alone (flow/scan_enable_hold.tcl). Both ports hold still in this
    # mode, and their hold is timed, and repaired, with the shift SDC, so no
    # hold check starts from them here.
    set_input_delay -clock clk 0.0 [get_ports {scan_en_i test_mode_i}]
    set_false_path -hold -from [get_ports {scan_en_i test_mode_i}]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Front-end stream
set_input_delay {*}$clk_edge -min 0.0 [get_ports {fe_data_i* fe_valid_i}]
set_input_delay {*}$clk_edge -max 3.3 [get_ports {fe_data_i* fe_valid_i}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports fe_ready_o]
set_output_delay {*}$clk_edge -max 3.3 [get_ports fe_ready_o]

# Readout stream
set_input_delay {*}$clk_edge -min 0.0 [get_ports rd_ready_i]
set_input_delay {*}$clk_edge -max 2.9 [get_ports rd_ready_i]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {rd_data_o* rd_last_o rd_valid_o}]
set_output_delay {*}$clk_edge -max 2.9 [get_ports {rd_data_o* rd_last_o rd_valid_o}]

# Trigger
set_output_delay {*}$clk_edge -min 0.0 [get_ports trig_*]
set_output_delay {*}$clk_edge -max 4.0 [get_ports trig_*]

# AXI4-Lite
set_input_delay {*}$axi_edge -min 0.0 [get_ports s_axil_*_i*]
set_input_delay {*}$axi_edge -max 7.3 [get_ports s_axil_*_i*]
set_output_delay {*}$axi_edge -min 0.0 [get_ports s_axil_*_o*]
set_output_delay {*}$axi_edge -max 7.3 [get_ports s_axil_*_o*]

# Scan ports, 40% of the period
# Chains 0 to 6 shift on clk and chain 7 on axi_clk.
set clk_scan_budget [expr {0.4 * 7.2727}]
set axi_scan_budget [expr {0.4 * 14.5454}]
set clk_scan_inputs [get_ports {scan_in_i[0] scan_in_i[1] scan_in_i[2] scan_in_i[3] scan_in_i[4] scan_in_i[5] scan_in_i[6]}]
set clk_scan_outputs [get_ports {scan_out_o[0] scan_out_o[1] scan_out_o[2] scan_out_o[3] scan_out_o[4] scan_out_o[5] scan_out_o[6]}]
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_input_delay {*}$clk_edge -max $clk_scan_budget $clk_scan_inputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs
set_output_delay {*}$clk_edge -max $clk_scan_budget $clk_scan_outputs
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in_i[7]}]
set_input_delay {*}$axi_edge -max $axi_scan_budget [get_ports {scan_in_i[7]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out_o[7]}]
set_output_delay {*}$axi_edge -max $axi_scan_budget [get_ports {scan_out_o[7]}]

# Resets
# rst_ni and axi_rst_ni are asynchronous at the chip, and here they reach only the first stage of
# their own synchronizer. We bound that wire to one period of the sampling clock and cut its hold
# check, which means nothing for an asynchronous pin. The zero input delay only names a launching
# clock, so that check_setup counts the pin and the first stage as constrained.
set_input_delay -clock clk 0.0 [get_ports rst_ni]
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports rst_ni]
set_false_path -hold -from [get_ports rst_ni]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_ni]
set_max_delay 14.5454 -ignore_clock_latency -from [get_ports axi_rst_ni]
set_false_path -hold -from [get_ports axi_rst_ni]
