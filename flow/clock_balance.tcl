# Clock balance below the gates

# The tree builder pads the shallower subtrees of the gates with delay
# buffers in the trunk above the gates, where they run while every gate is
# closed. It builds the trees without that (-no_insertion_delay), and each
# subtree is padded here instead by delay cells between its gate and its
# loads, which stop with the gate. Registers on no gate are padded at their
# leaf net. A cell's delay at the slow corner into one buffer input is given
# beside it, and the longest that fits goes in first, so that a gap takes few
# cells.
set ::caltrg_delay_index 0
set ::caltrg_delay_cells {{sg13g2_dlygate4sd3_1 0.60} {sg13g2_dlygate4sd2_1 0.28} {sg13g2_dlygate4sd1_1 0.20} {sg13g2_buf_2 0.07}}

# A group within this of its target is left as it is (ns)
set ::caltrg_balance_tolerance 0.04

# Each group is padded to this far below the latest register (ns at slow on
# placement estimates), which is not the spread that the tree keeps. The
# balance only adds delay, so a group above the target stays there, and a
# leaf net below a padded gate can stay up to caltrg_leaf_tolerance short of
# it. On release 1.3's placement the registers spread over 0.37 ns at the
# tree stage, and routing widens a tree by about 0.06 ns more.
set ::caltrg_clock_spread 0.28

# Leaf nets below a padded gate are padded on their own only when this
# short (ns), since the tree builder balanced them against each other
set ::caltrg_leaf_tolerance 0.1

proc caltrg_cell_kind { cell } {
  set master [get_property $cell ref_name]
  if { [string match "*lgcp*" $master] } {
    return gate
  } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
    return repeater
  }
  return sink
}

proc caltrg_output_net { cell } {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc caltrg_net_loads { net } {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Sinks below a net through repeaters, with the leaf nets that drive
# registers and the gates met on the way
proc caltrg_walk_clock { net sinks_var leaves_var gates_var } {
  upvar $sinks_var sinks $leaves_var leaves $gates_var gates
  set leaf 0
  foreach pin [caltrg_net_loads $net] {
    set cell [get_cells -of_objects $pin]
    switch [caltrg_cell_kind $cell] {
      gate {
        lappend gates $cell
      }
      repeater {
        caltrg_walk_clock [caltrg_output_net $cell] sinks leaves gates
      }
      default {
        lappend sinks $pin
        set leaf 1
      }
    }
  }
  if { $leaf } {
    lappend leaves $net
  }
}

proc caltrg_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Every sink below a gate, nested gates included
proc caltrg_gate_sinks { gate } {
  set sinks {}
  set leaves {}
  set gates {}
  caltrg_walk_clock [caltrg_output_net $gate] sinks leaves gates
  foreach nested $gates {
    lappend sinks {*}[caltrg_gate_sinks $nested]
  }
  return $sinks
}

proc caltrg_by_name { objects } {
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $objects]
}

# The groups below a net: each gate that it reaches through repeaters, and
# the registers of each leaf net on the way. A group is
# {kind cell-or-net sinks}.
proc caltrg_net_groups { net } {
  set sinks {}
  set leaves {}
  set gates {}
  caltrg_walk_clock $net sinks leaves gates
  set groups {}
  foreach gate [caltrg_by_name $gates] {
    set pins [caltrg_gate_sinks $gate]
    if { [llength $pins] > 0 } {
      lappend groups [list gate $gate $pins]
    }
  }
  foreach net [caltrg_by_name $leaves] {
    lappend groups [list leaf $net [caltrg_leaf_sinks $net]]
  }
  return $groups
}

proc caltrg_driver_cell { pin } {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

proc caltrg_output_slew { cell } {
  return [get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max]
}

# Inserts a cell between the net's driver and the loads, and returns it
proc caltrg_insert_cell { master net loads location } {
  set name clkdelay_[incr ::caltrg_delay_index]
  insert_buffer -buffer_cell $master -net $net -load_pins $loads \
    -location $location -buffer_name $name -net_name $name
  return [caltrg_driver_cell [lindex $loads 0]]
}

# Pads one group to the target arrival (ns at slow)
# Each step measures the group again, because a cell's delay depends on
# what it drives.
proc caltrg_pad_group { kind object pins target location } {
  if { $kind eq "gate" } {
    set net [caltrg_output_net $object]
    set loads [caltrg_net_loads $net]
  } else {
    set net $object
    set loads $pins
  }
  set added {}
  set gap [expr { $target - [caltrg_mean_arrival $pins] }]
  if { $gap < $::caltrg_balance_tolerance } {
    return $added
  }
  # insert_buffer estimates the nets that it makes, so the arrivals are
  # current without a new estimate of the whole design. A delay cell that
  # drives the registers themselves gets a buffer after it where its edge is
  # too slow for the clock pins.
  set first 1
  foreach cell_delay $::caltrg_delay_cells {
    lassign $cell_delay master delay
    while { $gap > $::caltrg_balance_tolerance && $delay <= $gap + $::caltrg_balance_tolerance && [llength $added] < 8 } {
      set cell [caltrg_insert_cell $master $net $loads $location]
      lappend added $master
      if { $first && [caltrg_output_slew $cell] > $::caltrg_clock_slew } {
        set buffer [caltrg_insert_cell [lindex $::caltrg_clock_buffers 0] [caltrg_output_net $cell] $loads $location]
        foreach larger [lrange $::caltrg_clock_buffers 1 end] {
          if { [caltrg_output_slew $buffer] <= $::caltrg_clock_slew } {
            break
          }
          replace_cell $buffer $larger
          estimate_parasitics -placement
        }
        lappend added [get_property $buffer ref_name]
      }
      set first 0
      set loads [get_pins -of_objects $cell -filter "direction == input"]
      set gap [expr { $target - [caltrg_mean_arrival $pins] }]
    }
  }
  return $added
}

# Register pins that a leaf net drives
proc caltrg_leaf_sinks { net } {
  set pins {}
  foreach pin [caltrg_net_loads $net] {
    if { [caltrg_cell_kind [get_cells -of_objects $pin]] eq "sink" } {
      lappend pins $pin
    }
  }
  return $pins
}

proc caltrg_cell_location { cell } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Pads a gate's subtree, and then each nested gate and each leaf net below it
# that is still short. The gate itself takes the delay that its latest
# group needs, so that the groups below share it.
proc caltrg_balance_gate { gate target } {
  set groups [caltrg_net_groups [caltrg_output_net $gate]]
  if { [llength $groups] == 0 } {
    return 0
  }
  set latest_group [lindex $groups 0]
  foreach group $groups {
    if { [caltrg_mean_arrival [lindex $group 2]] > [caltrg_mean_arrival [lindex $latest_group 2]] } {
      set latest_group $group
    }
  }
  set all [caltrg_gate_sinks $gate]
  set before [caltrg_mean_arrival $all]
  set added [caltrg_pad_group gate $gate [lindex $latest_group 2] $target [caltrg_cell_location $gate]]
  set count [llength $added]
  if { $count > 0 } {
    puts [format "Clock balance %s: %d sinks from %.3f to %.3f ns, %s" [get_full_name $gate] \
      [llength $all] $before [caltrg_mean_arrival $all] $added]
  }
  foreach group $groups {
    lassign $group kind object pins
    if { $kind eq "gate" } {
      incr count [caltrg_balance_gate $object $target]
    } elseif { $target - [caltrg_mean_arrival $pins] > $::caltrg_leaf_tolerance } {
      set anchor [get_cells -of_objects [lindex $pins 0]]
      incr count [llength [caltrg_pad_group leaf $object $pins $target [caltrg_cell_location $anchor]]]
    }
  }
  return $count
}

# Every group is padded to the latest sink's arrival less the spread that
# the tree may keep (ns at slow)
proc caltrg_balance_clock { port spread } {
  estimate_parasitics -placement
  set groups [caltrg_net_groups [get_nets $port]]
  set latest 0.0
  foreach group $groups {
    foreach pin [lindex $group 2] {
      set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
    }
  }
  set target [expr { $latest - $spread }]
  caltrg_size_free_trunk $port $groups $target
  set inserted 0
  foreach group $groups {
    lassign $group kind object pins
    if { $kind eq "gate" } {
      incr inserted [caltrg_balance_gate $object $target]
    } else {
      set anchor [get_cells -of_objects [lindex $pins 0]]
      set before [caltrg_mean_arrival $pins]
      set added [caltrg_pad_group leaf $object $pins $target [caltrg_cell_location $anchor]]
      if { [llength $added] > 0 } {
        puts [format "Clock balance %s: %d sinks from %.3f to %.3f ns, %s" [get_full_name $object] \
          [llength $pins] $before [caltrg_mean_arrival $pins] $added]
      }
      incr inserted [llength $added]
    }
  }

  set means [lmap group [caltrg_net_groups [get_nets $port]] { caltrg_mean_arrival [lindex $group 2] }]
  puts [format "Clock balance %s: %d cells, group means %.3f to %.3f ns, target %.3f" \
    $port $inserted [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
  return $inserted
}

# Free trunk sized within the balance
# The buffers between a clock port and the gates run in idle too. A branch
# that leads only to groups that are padded anyway can take smaller buffers
# at no cost in latency, as long as no group below it passes the target and
# every edge stays within the clock slew limit. Sizing runs from the leaves
# up, so that the many buffers next to the gates take the slack first.
# replace_cell drops the estimated wire of the net that drives the resized
# cell, so the design is estimated again after each change.
proc caltrg_free_buffers { net depth levels_var } {
  upvar $levels_var levels
  foreach pin [caltrg_net_loads $net] {
    set cell [get_cells -of_objects $pin]
    if { [caltrg_cell_kind $cell] eq "repeater" && [regexp {^sg13g2_buf_} [get_property $cell ref_name]] } {
      dict lappend levels $depth $cell
      caltrg_free_buffers [caltrg_output_net $cell] [expr { $depth + 1 }] levels
    }
  }
}

# Groups below a net of the free trunk, as indices into the group list
proc caltrg_groups_below { net index_var } {
  upvar $index_var index
  set found {}
  foreach pin [caltrg_net_loads $net] {
    set cell [get_cells -of_objects $pin]
    switch [caltrg_cell_kind $cell] {
      gate {
        set key [get_full_name $cell]
        if { [dict exists $index $key] } {
          lappend found [dict get $index $key]
        }
      }
      repeater {
        lappend found {*}[caltrg_groups_below [caltrg_output_net $cell] index]
      }
    }
  }
  set key [get_full_name $net]
  if { [dict exists $index $key] } {
    lappend found [dict get $index $key]
  }
  return [lsort -unique -integer $found]
}

proc caltrg_size_free_trunk { port groups target } {
  set index [dict create]
  set number 0
  foreach group $groups {
    dict set index [get_full_name [lindex $group 1]] $number
    incr number
  }
  set means [lmap group $groups { caltrg_mean_arrival [lindex $group 2] }]
  set levels [dict create]
  caltrg_free_buffers [get_nets $port] 0 levels
  set sizes [dict create]
  foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    foreach cell [dict get $levels $depth] {
      set original [get_property $cell ref_name]
      set below [caltrg_groups_below [caltrg_output_net $cell] index]
      set next [lmap pin [caltrg_net_loads [caltrg_output_net $cell]] {
        set load [get_cells -of_objects $pin]
        if { [caltrg_cell_kind $load] ne "repeater" } { continue }
        set load
      }]
      foreach master $::caltrg_clock_buffers {
        replace_cell $cell $master
        estimate_parasitics -placement
        if { $master eq $original } {
          break
        }
        set fits [expr { [caltrg_output_slew $cell] <= $::caltrg_clock_slew }]
        foreach load $next {
          if { [caltrg_output_slew $load] > $::caltrg_clock_slew } {
            set fits 0
          }
        }
        foreach group $below {
          set mean [caltrg_mean_arrival [lindex $groups $group 2]]
          if { $mean > max($target, [lindex $means $group] + 0.005) } {
            set fits 0
            break
          }
        }
        if { $fits } {
          break
        }
      }
      dict incr sizes [get_property $cell ref_name]
    }
  }
  puts "Free trunk of $port: $sizes"
}
