# Clock nets within the kit's fanout limit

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
      insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pins -location $location \
        -buffer_name clkfan_${split}_$group -net_name clkfan_${split}_$group
    }
    puts "Clock net $name: $count loads split into $groups groups"
    incr split
  }
  return $split
}
