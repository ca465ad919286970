# Timing repair against the built tree

source [file join [file dirname [info script]] groups.tcl]

# Insertion delay of axi_clk matched to clk
# Every path between the domains pays the difference of their insertion
# delays, and axi_clk has fewer registers and one gate level, so it reaches
# them sooner. A chain of delay cells at its root takes up the gap, the
# longest cell first, so that the chain has as few cells as the gap needs:
# sg13g2_dlygate4sd3_1 adds 0.58 ns at slow, sg13g2_dlygate4sd2_1 0.28 ns,
# sg13g2_dlygate4sd1_1 0.22 ns and sg13g2_buf_2 0.13 ns, each driving the
# next. A cell goes in while the gap exceeds the target by more than half
# its delay. The cell next to the tree drives more than one input and can
# come out slower than that, so a cell that passes the target by more than
# 0.05 ns is swapped for the next shorter one. The target is clk 0.2 ns
# behind axi_clk on these placement estimates, because the routed clk trees
# of the first closure run came out 0.21 ns (slow) and 0.20 ns (fast) faster
# than estimated here, while the root chain kept its delay.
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
set target 0.2
set stages {{sg13g2_dlygate4sd3_1 0.58} {sg13g2_dlygate4sd2_1 0.28} {sg13g2_dlygate4sd1_1 0.22} {sg13g2_buf_2 0.13}}
set stage 0
set gaps [caltrg_clock_gaps $clk_means]
puts [format "axi_clk root without delay: clk - axi_clk %.3f ns slow, %.3f ns fast" {*}$gaps]
foreach cell_delay $stages {
  lassign $cell_delay cell delay
  while { [lindex $gaps 0] - $target > $delay * 0.5 && $stage < 20 } {
    incr stage
    insert_buffer -buffer_cell $cell -net [get_nets axi_clk_i] \
      -location [list $port_x [expr { $top_y - 8.0 }]] \
      -buffer_name axi_clock_delay_$stage -net_name axi_clock_delay_$stage
    estimate_parasitics -placement
    set gaps [caltrg_clock_gaps $clk_means]
    set chained [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk_i] -filter "direction == input"]]
    foreach shorter [lrange [lmap stage_cell $stages { lindex $stage_cell 0 }] [expr { [lsearch -index 0 $stages $cell] + 1 }] end] {
      if { [lindex $gaps 0] - $target >= -0.05 } {
        break
      }
      replace_cell $chained $shorter
      estimate_parasitics -placement
      set gaps [caltrg_clock_gaps $clk_means]
    }
    puts [format "axi_clk root with %s: clk - axi_clk %.3f ns slow, %.3f ns fast" \
      [get_property $chained ref_name] {*}$gaps]
  }
}
puts [format "axi_clk root: %d cells, clk - axi_clk %.3f ns slow, %.3f ns fast" $stage {*}$gaps]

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
