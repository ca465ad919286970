# Timing repair against the built tree

source [file join [file dirname [info script]] groups.tcl]

# Insertion delay of axi_clk matched to clk
# Every path between the domains pays the difference of their insertion
# delays. The clk tree runs through two levels of clock gates, and the
# balancer brings all its branches to the deepest, so axi_clk gets a chain of
# clock buffers at its root. Buffers are added until axi_clk arrives later
# than clk at the slow corner, and then taken off again down to the count
# that comes nearest the target at either corner. The target is clk 0.2 ns
# behind axi_clk on these placement estimates, because the routed clk trees
# of the first closure run came out 0.21 ns (slow) and 0.20 ns (fast) faster
# than estimated here, while the buffer chain kept its delay.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clk_means [dict create]
foreach corner {slow fast} {
  dict set clk_means $corner [mean_clock_arrival clk $corner]
}
proc caltrg_clock_gaps { clk_means } {
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr { [dict get $clk_means $corner] - [mean_clock_arrival axi_clk $corner] }]
  }
  return $gaps
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm axi_clk_i]
set port_x [expr { ([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2.0 / $dbu }]
set top_y [expr { [[$block getCoreArea] yMax] / double($dbu) }]
set trials [list [caltrg_clock_gaps $clk_means]]
while { [lindex $trials end 0] > 0.0 && [llength $trials] <= 40 } {
  set stage [llength $trials]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets axi_clk_i] \
    -location [list $port_x [expr { $top_y - 8.0 }]] \
    -buffer_name axi_clock_delay_$stage -net_name axi_clock_delay_$stage
  estimate_parasitics -placement
  lappend trials [caltrg_clock_gaps $clk_means]
}
set best 0
set stage 0
set target 0.2
foreach gaps $trials {
  set worst [tcl::mathfunc::max {*}[lmap gap $gaps { expr { abs($gap - $target) } }]]
  puts [format "axi_clk root with %2d buffers: clk - axi_clk %.3f ns slow, %.3f ns fast" $stage {*}$gaps]
  if { $stage == 0 || $worst < $best_worst } {
    set best $stage
    set best_worst $worst
  }
  incr stage
}
for { set stage [expr { [llength $trials] - 1 }] } { $stage > $best } { incr stage -1 } {
  set newest [[lindex [[$port getNet] getITerms] 0] getInst]
  remove_buffers [get_cells [$newest getName]]
}
estimate_parasitics -placement
puts [format "axi_clk root: %d buffers kept, clk - axi_clk %.3f ns slow, %.3f ns fast" \
  $best {*}[caltrg_clock_gaps $clk_means]]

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
