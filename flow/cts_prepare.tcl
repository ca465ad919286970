# Clock gates and fences before the tree

source [file join [file dirname [info script]] groups.tcl]

# Root clock gates beside their clock pins
# A gate whose clock comes straight from a clock port is moved next to that
# port, so that the whole tree below it stops while the gate is closed. Left
# where global placement put it, beside its registers, the gate would leave
# the long trunk to it running in idle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr { round(3.78 * $dbu) }]

foreach port {clk_i axi_clk_i} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu) }]
  set y [expr { [$core yMax] - 2 * $row_height }]

  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match "sg13g2_*lgcp*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "Clock gate %s on %s: moved %.0f um" [$gate getName] $port \
      [expr { (abs($old_x - $x) + abs($old_y - $y)) / double($dbu) }]]
  }
}

detailed_placement
check_placement -verbose

# Clock buffers join the fences of their sinks
# The stock stage legalizes right after building the tree, before any later
# hook, so the tree command itself is wrapped to group its buffers first.
if { [info commands caltrg_build_tree] eq "" } {
  rename clock_tree_synthesis caltrg_build_tree
  proc clock_tree_synthesis { args } {
    caltrg_build_tree {*}$args
    caltrg_join_groups
  }
}
