# Clock nets within the kit's fanout limit, and clock buffers sized to their loads

# Buffers for the clock network, smallest first
set ::caltrg_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A clock buffer's output slew at the slow corner must stay within 0.18 ns on
# placement estimates. Sign-off allows 150 ps at a clock pin at typical,
# which is 230 ps at slow by the kit's buffer tables, and the routed clock
# nets came out up to 20% above their estimates.
set ::caltrg_clock_slew 0.18

# A leaf buffer takes the smallest cell that delays its sinks' clock by at
# most 20 ps more, so that the branches of a subtree stay balanced.
# The cell's own delay is not enough as a measure, because a weaker driver
# also slows the edge at every pin it drives. Inner buffers keep the tree
# builder's cell, since each step there moves whole branches.
set ::caltrg_clock_step 0.02

# The tree builder buffers a level only where its segment is longer than the
# buffer distance. Below a gate whose sinks lie close together no inner level
# gets a buffer, so the subtree's root drives every leaf cluster (16 under
# the register file's widest gate). Such a net is split here into groups of
# neighbouring loads, each behind a buffer of its own.
proc caltrg_split_clock_fanout { limit } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] ne "CLOCK" } {
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $pin $x $y]
    }
    set count [llength $loads]
    if { $count <= $limit } {
      continue
    }
    set groups [expr { ($count + $limit - 1) / $limit }]
    set size [expr { ($count + $groups - 1) / $groups }]
    set loads [lsort -real -index 1 $loads]
    set name [$db_net getName]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member pin x y
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr { $sum_x / [llength $members] / double($dbu) }] \
        [expr { $sum_y / [llength $members] / double($dbu) }]]
      insert_buffer -buffer_cell [lindex $::caltrg_clock_buffers 0] -net $net -load_pins $pins \
        -location $location -buffer_name clkfan_${split}_$group -net_name clkfan_${split}_$group
    }
    puts "Clock net $name: $count loads split into $groups groups"
    incr split
  }
  return $split
}

# Clock pins that a leaf buffer drives, or none if it drives another buffer
proc caltrg_register_sinks { inst } {
  set pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [regexp {^sg13g2_(buf|slgcp)} [[$load getMaster] getName]] } {
      return {}
    }
    lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

proc caltrg_latest_arrival { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

# replace_cell drops the estimated wire of the net that drives the swapped
# cell, which then reads as its pins alone, so every arrival below it came
# out early (0.07 ns at a register-file leaf). Both nets of the cell are
# estimated again right after the swap, before any delay is read. That gives
# the slews and arrivals of a new estimate_parasitics -placement to the last
# digit, at 16 ms a swap instead of 3 s.
proc caltrg_swap_cell { name master } {
  set cell [get_cells $name]
  replace_cell $cell $master
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      est::estimate_parasitic_net $net
    }
  }
}

# Sizing runs from the leaves up, because a buffer's load holds the input
# pins of the buffers below it.
proc caltrg_size_clock_buffers { } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set levels [dict create]
  foreach db_net [[ord::get_db_block] getNets] {
    if { [$db_net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
        continue
      }
      set depth 0
      set net [[$inst findITerm A] getNet]
      while { $net ne "NULL" && $depth < 100 } {
        set driver "NULL"
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          }
        }
        if { $driver eq "NULL" } {
          break
        }
        incr depth
        set input [$driver findITerm A]
        if { $input eq "NULL" } {
          set input [$driver findITerm CLK]
        }
        if { $input eq "NULL" } {
          break
        }
        set net [$input getNet]
      }
      dict lappend levels $depth $inst
    }
  }

  set resized [dict create]
  foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    foreach inst [dict get $levels $depth] {
      set name [$inst getName]
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set chosen [[$inst getMaster] getName]

      # Leaves may get smaller, by their sinks' clock arrival
      set sinks [caltrg_register_sinks $inst]
      if { [llength $sinks] > 0 } {
        set original $chosen
        set before [caltrg_latest_arrival $sinks]
        foreach cell $::caltrg_clock_buffers {
          if { $cell eq $original } {
            break
          }
          caltrg_swap_cell $name $cell
          if { [get_property $output slew_max] <= $::caltrg_clock_slew && \
            [caltrg_latest_arrival $sinks] - $before <= $::caltrg_clock_step } {
            set chosen $cell
            break
          }
        }
        if { $chosen ne [[$inst getMaster] getName] } {
          caltrg_swap_cell $name $chosen
        }
      }

      # Any buffer gets larger while its slew is over the limit
      set larger [lrange $::caltrg_clock_buffers [expr { [lsearch $::caltrg_clock_buffers $chosen] + 1 }] end]
      foreach cell $larger {
        if { [get_property $output slew_max] <= $::caltrg_clock_slew } {
          break
        }
        caltrg_swap_cell $name $cell
        set chosen $cell
      }
      dict incr resized $chosen
    }
  }
  dict for {cell count} $resized {
    puts "Clock buffers sized to $cell: $count"
  }
  set worst 0.0
  foreach depth [dict keys $levels] {
    foreach inst [dict get $levels $depth] {
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set worst [expr { max($worst, [get_property $output slew_max]) }]
    }
  }
  puts [format "Worst clock buffer slew after sizing: %.3f ns" $worst]
}

