# Free clock trunk: the cells and routed wire between the clock pins and the gates

read_db $::env(CALTRG_ODB)
source [file join [file dirname [info script]] clock_balance.tcl]
read_liberty $::env(CALTRG_LIB)
set ::clock_tree_built 1

proc trunk_walk { net depth } {
  global trunk_nets trunk_cells trunk_gates trunk_sinks
  lappend trunk_nets $net
  foreach pin [caltrg_net_loads $net] {
    set cell [get_cells -of_objects $pin]
    switch [caltrg_cell_kind $cell] {
      gate { incr trunk_gates }
      repeater {
        dict incr trunk_cells [get_property $cell ref_name]
        trunk_walk [caltrg_output_net $cell] [expr { $depth + 1 }]
      }
      default { incr trunk_sinks }
    }
  }
}

# The router reports each net's length as it goes, as GRT-0240 lines, which
# the caller sums between the trunk lines.
foreach port {clk_i axi_clk_i} {
  set trunk_nets {}
  set trunk_cells [dict create]
  set trunk_gates 0
  set trunk_sinks 0
  trunk_walk [get_nets $port] 0
  puts "trunk $port: [llength $trunk_nets] nets, $trunk_gates gates and $trunk_sinks registers below it"
  foreach net $trunk_nets {
    report_wire_length -net [get_full_name $net] -detailed_route
  }
  dict for {master count} $trunk_cells {
    puts "trunk $port cells $master $count"
  }
}
