# Spare cells, found and connected by query

# Pins of a net
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Registers
# Yosys names a register after its RTL signal, with the bracket escaped and
# the cell type appended (trigger/held_energy\[1\]$_DFFE_PP_). Its tie cells
# carry the same name with a number, so only a sequential cell matches.
proc find_register { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if { [string first "$name\$_" $plain] == 0 && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 941 "Register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The logic net behind repair buffers
proc source_net { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Spares
# A spare is free while its output drives nothing and each input hangs on a
# tie cell or on nothing.
set used_spares [dict create]
proc is_tie { inst } {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc free_spares { masters } {
  global used_spares
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] || [dict exists $used_spares [$inst getName]] || \
      ![regexp "^($masters)\$" [[$inst getMaster] getName]] } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          set free 0
        }
      } elseif { [$iterm isInputSignal] } {
        set driver [driver_of $net]
        if { $driver eq "NULL" || ![is_tie [$driver getInst]] } {
          set free 0
        }
      }
    }
    if { $free } {
      lappend spares $inst
    }
  }
  return $spares
}

# Metal2 over the spares
# A spare that had no connection when the block was routed may have another
# net's Metal2 or via right over its pin. The held wires cannot move in the
# route below, so such a spare is taken only when no clear one is left.
set bucket [expr { 5 * $dbu }]
set spare_buckets [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $bucket }] } { $x <= [$box xMax] / $bucket } { incr x } {
      for { set y [expr { [$box yMin] / $bucket }] } { $y <= [$box yMax] / $bucket } { incr y } {
        dict set spare_buckets $x,$y {}
      }
    }
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal1 Metal2} } {
          continue
        }
      } elseif { [[$shape getTechLayer] getName] ne "Metal2" } {
        continue
      }
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for { set x [expr { [$shape xMin] / $bucket }] } { $x <= [$shape xMax] / $bucket } { incr x } {
        for { set y [expr { [$shape yMin] / $bucket }] } { $y <= [$shape yMax] / $bucket } { incr y } {
          if { [dict exists $spare_buckets $x,$y] } {
            dict lappend spare_buckets $x,$y [list [$net getName] {*}$rect]
          }
        }
      }
    }
  }
}

# Signal pins of a spare under Metal2 of other nets, its tie nets aside
proc covered_pins { spare } {
  global spare_buckets bucket
  set covered {}
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set own ""
    if { [$iterm getNet] ne "NULL" } {
      set own [[$iterm getNet] getName]
    }
    set pin [$iterm getBBox]
    set key "[expr { [$pin xMin] / $bucket }],[expr { [$pin yMin] / $bucket }]"
    if { ![dict exists $spare_buckets $key] } {
      continue
    }
    foreach shape [dict get $spare_buckets $key] {
      lassign $shape name x0 y0 x1 y1
      if { $name ne $own && $x1 > [$pin xMin] && $x0 < [$pin xMax] && $y1 > [$pin yMin] && \
        $y0 < [$pin yMax] } {
        lappend covered "[[$iterm getMTerm] getName] under $name"
        break
      }
    }
  }
  return $covered
}

# The spare with the least summed distance to the cells that it joins, of
# those with clear pins
proc nearest_spare { masters cells } {
  set ranked {}
  foreach spare [free_spares $masters] {
    set sum 0
    foreach cell $cells {
      incr sum [distance [location $spare] [location $cell]]
    }
    lappend ranked [list $sum $spare]
  }
  if { [llength $ranked] == 0 } {
    utl::error FLW 942 "No free spare of $masters"
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set spare [lindex $entry 1]
    set covered [covered_pins $spare]
    if { [llength $covered] == 0 } {
      return $spare
    }
    puts "Spare [$spare getName] passed over: [join $covered {, }]"
  }
  set spare [lindex [lsort -integer -index 0 $ranked] 0 1]
  puts "No spare of $masters has clear pins, [$spare getName] taken"
  return $spare
}

# Each input pin of the spare goes from its tie to the given net, and the
# given load pins move to a new net on the spare's output. Spare cells are
# dont_touch, which odb enforces on every connect, so the flags of the cells
# and nets involved are cleared for the change and set again.
set changed_cells {}
proc connect_spare { spare inputs loads purpose } {
  global used_spares changed_cells
  set block [ord::get_db_block]
  dict set used_spares [$spare getName] 1
  lappend changed_cells [$spare getName]
  $spare setDoNotTouch false
  set flagged_nets {}
  foreach iterm [concat [$spare getITerms] $loads] {
    if { [$iterm getNet] ne "NULL" } {
      lappend flagged_nets [$iterm getNet]
    }
  }
  foreach { pin net } $inputs {
    lappend flagged_nets $net
  }
  set flagged_nets [lsort -unique $flagged_nets]
  set flags {}
  foreach flagged $flagged_nets {
    lappend flags [$flagged isDoNotTouch]
    $flagged setDoNotTouch false
  }
  foreach { pin net } $inputs {
    set iterm [$spare findITerm $pin]
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  set output NULL
  foreach iterm [$spare getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net NULL
  if { $output ne "NULL" } {
    if { [$output getNet] ne "NULL" } {
      $output disconnect
    }
    set net [odb::dbNet_create $block metal_eco_$purpose]
    $output connect $net
  }
  foreach load $loads {
    set inst [$load getInst]
    lappend changed_cells [$inst getName]
    set flagged [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $load disconnect
    $load connect $net
    $inst setDoNotTouch $flagged
  }
  $spare setDoNotTouch true
  foreach flagged $flagged_nets flag $flags {
    $flagged setDoNotTouch $flag
  }
  set pins {}
  foreach { pin input } $inputs {
    lappend pins "$pin=[$input getName]"
  }
  set text "Spare [$spare getName] ([[$spare getMaster] getName]): [join $pins {, }]"
  if { $net ne "NULL" } {
    append text ", drives [$net getName] with [llength $loads] loads"
  }
  puts $text
  return $net
}

# Input pins of the cells driven from a net, other than the given ones
proc loads_of { net { except {} } } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $except [$iterm getInst]] < 0 } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells on the fan-in of a net, through combinational cells only
proc fanin_nets { net depth } {
  set nets [list $net]
  set front [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach item $front {
      set driver [driver_of $item]
      if { $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] } {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets [concat $nets $next]
    set front $next
  }
  return $nets
}

