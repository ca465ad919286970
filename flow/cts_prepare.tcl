# Fences and fanout around the tree builder

source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The tree builder places every clock gate at the centre of its sinks, so
# gates moved beforehand (toward their clock pin, say) come back there.

# Clock buffers join the fences of their sinks
# The stock stage legalizes right after building the tree, before any later
# hook, so the tree command itself is wrapped to split wide clock nets, size
# the clock buffers, balance the gates' subtrees and group them first.
if { [info commands caltrg_build_tree] eq "" } {
  rename clock_tree_synthesis caltrg_build_tree
  proc clock_tree_synthesis { args } {
    caltrg_build_tree {*}$args
    caltrg_split_clock_fanout 8
    caltrg_size_clock_buffers
    caltrg_balance_clock clk_i $::caltrg_clock_spread
    caltrg_balance_clock axi_clk_i $::caltrg_clock_spread
    caltrg_join_groups
  }
}
