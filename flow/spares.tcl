# Spare cells for metal-only changes

source [file join [file dirname [info script]] caltrg.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [caltrg_core] core_x0 core_y0 core_x1 core_y1
set site_width 0.48
set row_height 3.78

# One group
# A late fix of this logic needs a gate or two of each kind, a buffer that
# drives a long new net, a delay cell for hold, a flip-flop like the block's
# own, and diodes, which a metal-only change cannot add. Every input is held
# low by the group's own tie cells, eight inputs to a tie cell at most, since
# the kit's Liberty limits every output to a fanout of 8.
set kinds {
  inv    sg13g2_inv_2
  nand2  sg13g2_nand2_2
  nor2   sg13g2_nor2_2
  and2   sg13g2_and2_2
  or2    sg13g2_or2_2
  xor2   sg13g2_xor2_1
  mux2   sg13g2_mux2_2
  buf4   sg13g2_buf_4
  buf8   sg13g2_buf_8
  delay  sg13g2_dlygate4sd3_1
  flop   sg13g2_sdfrbpq_1
  diode0 sg13g2_antennanp
  diode1 sg13g2_antennanp
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Obstacles
# SRAMs with their halos, where no row stands, and the placement blockages
# of the narrow channels
set obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo 10.08
    lappend obstacles [list [expr { [$box xMin] / double($dbu) - $halo }] [expr { [$box yMin] / double($dbu) - $halo }] \
      [expr { [$box xMax] / double($dbu) + $halo }] [expr { [$box yMax] / double($dbu) + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Fence
set fence_group [$block findGroup regfile_cells]
set fence_box [lindex [[$fence_group getRegion] getBoundaries] 0]
set fence [list [expr { [$fence_box xMin] / double($dbu) }] [expr { [$fence_box yMin] / double($dbu) }] \
  [expr { [$fence_box xMax] / double($dbu) }] [expr { [$fence_box yMax] / double($dbu) }]]

# A group takes two rows of about 34 um
set group_width 34.0
set group_height [expr { 2 * $row_height }]

proc inside { x y box } {
  lassign $box x0 y0 x1 y1
  return [expr { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 }]
}

# A group's centre is moved off every obstacle to the nearest side, and kept
# in the core with its whole footprint
proc free_point { x y } {
  global obstacles core_x0 core_y0 core_x1 core_y1 group_width group_height
  set half_x [expr { $group_width / 2 + 1 }]
  set half_y [expr { $group_height / 2 + 1 }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set x [expr { min(max($x, $core_x0 + $half_x), $core_x1 - $half_x) }]
    set y [expr { min(max($y, $core_y0 + $half_y), $core_y1 - $half_y) }]
    set moved 0
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      set grown [list [expr { $x0 - $half_x }] [expr { $y0 - $half_y }] [expr { $x1 + $half_x }] [expr { $y1 + $half_y }]]
      if { ![inside $x $y $grown] } {
        continue
      }
      lassign $grown gx0 gy0 gx1 gy1
      set options [list [list [expr { $x - $gx0 }] $gx0 $y] [list [expr { $gx1 - $x }] $gx1 $y] \
        [list [expr { $y - $gy0 }] $x $gy0] [list [expr { $gy1 - $y }] $x $gy1]]
      set best ""
      foreach option [lsort -real -index 0 $options] {
        lassign $option distance ox oy
        if { $ox >= $core_x0 + $half_x && $ox <= $core_x1 - $half_x && $oy >= $core_y0 + $half_y && $oy <= $core_y1 - $half_y } {
          set best $option
          break
        }
      }
      if { $best eq "" } {
        return ""
      }
      lassign $best distance x y
      set moved 1
    }
    if { !$moved } {
      return [list $x $y]
    }
  }
  return ""
}

# Sites
# Groups stand on a diamond lattice: rows every pitch, and along each row
# every two pitches, shifted by one pitch from row to row. Every point of the
# core is then within one pitch, Manhattan, of a lattice point. Rows and
# columns start on the core's bottom and left edges and run one pitch past
# its top and right edges, and a point outside is moved onto the edge, so
# every edge is covered like the middle. With the last row inside the core,
# a clock buffer of the fit unit that the tree put on the top edge was
# 103.2 um from every group, in a strip that no placed cell had needed.
lassign $::env(CALTRG_SPARE_PITCH) pitch_x pitch_y
set reach $::env(CALTRG_SPARE_REACH)
set half_x [expr { $group_width / 2 + 1 }]
set half_y [expr { $group_height / 2 + 1 }]
lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
set fence_grown [list [expr { $fence_x0 - $half_x }] [expr { $fence_y0 - $half_y }] \
  [expr { $fence_x1 + $half_x }] [expr { $fence_y1 + $half_y }]]

proc add_site { x y fenced spacing } {
  global sites
  foreach site $sites {
    lassign $site sx sy
    if { abs($sx - $x) + abs($sy - $y) < $spacing } {
      return 0
    }
  }
  lappend sites [list $x $y $fenced]
  return 1
}

# Outside the fence
# A lattice point over an SRAM, on a blockage or on the fence is dropped.
# The cells along their edges are covered by the groups that the coverage
# step below adds where they are needed.
lappend obstacles $fence
set sites {}
for { set row 0 } { $core_y0 + $row * $pitch_y < $core_y1 + $pitch_y } { incr row } {
  set y [expr { $core_y0 + $row * $pitch_y }]
  for { set x [expr { $core_x0 + ($row % 2) * $pitch_x }] } { $x < $core_x1 + $pitch_x } \
    { set x [expr { $x + 2 * $pitch_x }] } {
    set x [expr { min(max($x, $core_x0 + $half_x), $core_x1 - $half_x) }]
    set y [expr { min(max($y, $core_y0 + $half_y), $core_y1 - $half_y) }]
    if { [free_point $x $y] eq [list $x $y] } {
      add_site $x $y 0 0
    }
  }
}
puts "Spare groups on the lattice: [llength $sites]"

# In the fence
# The fence gets a grid of its own, the fewest columns and rows whose
# half-spacings add up to no more than the reach, so that an ECO in its middle
# does not leave it for a spare.
set fence_width [expr { $fence_x1 - $fence_x0 }]
set fence_height [expr { $fence_y1 - $fence_y0 }]
set best ""
for { set columns 1 } { $columns <= 8 } { incr columns } {
  for { set rows 1 } { $rows <= 8 } { incr rows } {
    if { max($fence_width / (2.0 * $columns) - $group_width / 2, 0) + \
      max($fence_height / (2.0 * $rows) - $group_height / 2, 0) > $reach } {
      continue
    }
    set cost [expr { $columns * $rows }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $columns $rows]
    }
  }
}
lassign $best cost fence_columns fence_rows
for { set column 0 } { $column < $fence_columns } { incr column } {
  for { set row 0 } { $row < $fence_rows } { incr row } {
    set x [expr { $fence_x0 + ($column + 0.5) * $fence_width / $fence_columns }]
    set y [expr { $fence_y0 + ($row + 0.5) * $fence_height / $fence_rows }]
    add_site $x $y 1 0
  }
}
puts "Spare groups in the fence: $fence_columns columns by $fence_rows rows"

# Coverage
# Obstacles move some sites and drop others, so the placed logic is measured
# against the sites, and a group is added at the cell farthest from any,
# until every cell is within reach. A cell in the fence counts only groups in
# the fence, which an ECO there reaches without leaving it.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr { ($x + [$master getWidth] / 2) / double($dbu) }]
  set y [expr { ($y + [$master getHeight] / 2) / double($dbu) }]
  lappend cells [list $x $y [expr { [$inst getGroup] eq $fence_group }]]
}

# Each cell keeps its distance to the nearest group so far, and a new group
# only updates it
proc site_distance { cell site } {
  global group_width group_height
  lassign $cell x y fenced
  lassign $site sx sy site_fenced
  if { $fenced && !$site_fenced } {
    return 1e9
  }
  return [expr { max(abs($sx - $x) - $group_width / 2, 0) + max(abs($sy - $y) - $group_height / 2, 0) }]
}

set nearest {}
foreach cell $cells {
  set best 1e9
  foreach site $sites {
    set best [expr { min($best, [site_distance $cell $site]) }]
  }
  lappend nearest $best
}

proc farthest_cell { } {
  global cells nearest
  set worst -1
  set index 0
  foreach distance $nearest {
    if { $distance > $worst } {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  return [list $worst {*}[lindex $cells $worst_index]]
}

proc update_nearest { site } {
  global cells nearest
  set updated {}
  foreach cell $cells distance $nearest {
    lappend updated [expr { min($distance, [site_distance $cell $site]) }]
  }
  set nearest $updated
}

for { set added 0 } { $added < 100 } { incr added } {
  lassign [farthest_cell] worst x y fenced
  if { $worst <= $reach } {
    break
  }
  if { $fenced } {
    set point [list [expr { min(max($x, $fence_x0 + $half_x), $fence_x1 - $half_x) }] \
      [expr { min(max($y, $fence_y0 + $half_y), $fence_y1 - $half_y) }]]
  } else {
    set point [free_point $x $y]
  }
  if { $point eq "" || ![add_site {*}$point $fenced $group_width] } {
    puts [format "Cell at %.1f %.1f is %.1f um from a spare group, and no group fits nearer" $x $y $worst]
    break
  }
  update_nearest [lindex $sites end]
  puts [format "Cell at %.1f %.1f is %.1f um from a spare group: one is added at %.1f %.1f" $x $y $worst {*}$point]
}
lassign [farthest_cell] worst
if { $worst > $::env(CALTRG_SPARE_LIMIT) } {
  utl::error FLW 932 [format "a cell is still %.1f um from every spare group" $worst]
}

# Rows and the tap cells on them
set row_orients [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orients $row_y [$row getOrient]
  set box [$row getBBox]
  dict lappend row_spans $row_y [list [$box xMin] [$box xMax]]
}

proc row_covers { y x0 x1 } {
  global row_spans
  if { ![dict exists $row_spans $y] } {
    return 0
  }
  foreach span [dict get $row_spans $y] {
    lassign $span span_x0 span_x1
    if { $span_x0 <= $x0 && $span_x1 >= $x1 } {
      return 1
    }
  }
  return 0
}
set fixed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A cell goes at the cursor, or just past a tap cell that it would overlap,
# and returns where the next cell may start
proc place_spare { inst x y } {
  global fixed row_orients
  set width [[$inst getMaster] getWidth]
  if { [dict exists $fixed $y] } {
    foreach span [lsort -integer -index 0 [dict get $fixed $y]] {
      lassign $span x0 x1
      if { $x < $x1 && $x + $width > $x0 } {
        set x $x1
      }
    }
  }
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [expr { $x + $width }]
}

# Groups
# Each group fills two rows from its corner, on legal sites, and is FIRM, so
# the detailed placer moves the logic out of its way and not the group: left
# free, one group was moved 94 um from its site. Spare gates and tie cells
# are dont_touch, so no repair resizes, removes or reuses them. The
# flip-flop stays free, because the tree builder stops on a dont_touch
# flip-flop (ODB-0370), and the clock scripts pass over it by its name.
set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]
set site_dbu [expr { round($site_width * $dbu) }]
set row_dbu [expr { round($row_height * $dbu) }]
set core_x0_dbu [expr { round($core_x0 * $dbu) }]
set core_y0_dbu [expr { round($core_y0 * $dbu) }]
set group_dbu [expr { round($group_width * $dbu) }]
set fenced_count 0
set count 0
set spares {}
foreach site $sites {
  lassign $site x y fenced
  set prefix spare_$count
  set left [expr { $core_x0_dbu + round(($x - $group_width / 2 - $core_x0) / $site_width) * $site_dbu }]

  # The nearest two rows that both run under the whole group. A group pushed
  # off an SRAM's halo can round into it, where rows stand only between the
  # macros, and a row of that height elsewhere does not make the site legal.
  set nearest [expr { $core_y0_dbu + round(($y - $row_height - $core_y0) / $row_height) * $row_dbu }]
  set right [expr { $left + $group_dbu }]
  set bottom ""
  foreach step { 0 1 -1 2 -2 } {
    set lower [expr { $nearest + $step * $row_dbu }]
    if { [row_covers $lower $left $right] && [row_covers [expr { $lower + $row_dbu }] $left $right] } {
      set bottom $lower
      break
    }
  }
  if { $bottom eq "" } {
    utl::error FLW 933 "spare group $count at $x $y has no two rows under it"
  }
  set cursor $left
  set row_y $bottom
  set inputs {}
  set group_insts {}
  set masters {}
  foreach {kind master_name} $kinds {
    lappend masters $kind [$db findMaster $master_name]
  }
  for { set tie_index 0 } { $tie_index < 3 } { incr tie_index } {
    lappend masters tie$tie_index $tie_master
  }
  foreach {kind master} $masters {
    if { $cursor + [$master getWidth] > $left + $group_dbu && $row_y == $bottom } {
      set cursor $left
      set row_y [expr { $bottom + $row_dbu }]
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set cursor [place_spare $inst $cursor $row_y]
    if { ![row_covers $row_y [expr { $cursor - [$master getWidth] }] $cursor] } {
      utl::error FLW 935 "spare ${prefix}_$kind at $x $y lies off its row"
    }
    lappend group_insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
  }

  # Ties
  set ties [lrange $group_insts end-2 end]
  if { [llength $inputs] > [llength $ties] * $tie_fanout } {
    utl::error FLW 934 "a spare group has [llength $inputs] inputs for [llength $ties] tie cells"
  }
  for { set tie_index 0 } { $tie_index < [llength $ties] } { incr tie_index } {
    set tie [lindex $ties $tie_index]
    set net [odb::dbNet_create $block ${prefix}_tie${tie_index}_net]
    [$tie findITerm L_LO] connect $net
    set first [expr { $tie_index * $tie_fanout }]
    foreach iterm [lrange $inputs $first [expr { $first + $tie_fanout - 1 }]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }

  if { $fenced } {
    foreach inst $group_insts {
      $fence_group addInst $inst
    }
  }
  lappend spares {*}$group_insts
  incr fenced_count $fenced
  incr count
}
# Supplies first, since global_connect passes over dont_touch cells
global_connect
foreach inst $spares {
  if { ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}

puts [format "Spare groups: %d, %d of them in the register-file fence, %d cells each; farthest logic cell %.1f um" \
  $count $fenced_count [expr { [llength $kinds] / 2 + 3 }] $worst]
