# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(CALTRG_SCAN_CHAINS)

# Clock source of a flip-flop
# The clock net is followed back through clock gates, buffers and inverters
# to its port. No clock tree exists yet.
proc clock_source { net } {
  global clock_of_net
  if { [info exists clock_of_net($net)] } {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set source [$bterm getName]
    }
  }
  if { $source eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "sg13g2_*lgcp*" $master] } {
        set input [$inst findITerm CLK]
      } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] } {
        set input [$inst findITerm A]
      } else {
        break
      }
      if { [$input getNet] ne "NULL" } {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

# Synchronizer first stages
# A reset synchronizer's first stage samples its reset pin, through buffers
# at most, or has its D tied to a constant. No chain may end on one.
proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [lsearch -exact $::env(CALTRG_ASYNC_PORTS) [$bterm getName]] >= 0 } {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match "sg13g2_tie*" $master] } {
        return 1
      }
      if { [regexp {^sg13g2_buf_} $master] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Scan flip-flops by clock domain
set flops(clk_i) {}
set flops(axi_clk_i) {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] eq "NULL" || [$master findMTerm CLK] eq "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr { $clock_net eq "NULL" ? "" : [clock_source $clock_net] }]
  if { ![info exists flops($clock)] } {
    utl::error FLW 921 "[$inst getName] is clocked from '$clock', not clk_i or axi_clk_i"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Serpentine through a set of flops
# Down the west half in bands, back up the east half, so that both ends of a
# chain lie on the north side with the scan pins.
proc serpentine { items } {
  set band 15.12
  set items [lsort -real -index 1 $items]
  set half [expr { [llength $items] / 2 }]
  set order {}
  foreach part [list [lrange $items 0 [expr { $half - 1 }]] [lrange $items $half end]] \
    direction {down up} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr { int(floor([lindex $item 2] / $band)) }] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if { $direction eq "down" } {
      set keys [lreverse $keys]
    }
    set east 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if { $east } {
        set row [lreverse $row]
      }
      set east [expr { !$east }]
      foreach item $row {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# Chains 0 to 6 on clk, in strips from west to east; chain 7 on axi_clk
set clk_flops [lsort -real -index 1 $flops(clk_i)]
set strips [expr { $chain_count - 1 }]
set chains {}
for { set k 0 } { $k < $strips } { incr k } {
  set first [expr { $k * [llength $clk_flops] / $strips }]
  set last [expr { ($k + 1) * [llength $clk_flops] / $strips - 1 }]
  lappend chains [serpentine [lrange $clk_flops $first $last]]
}
lappend chains [serpentine $flops(axi_clk_i)]

# The chain's end drives its scan_out port, so it must be neither a first
# stage nor a flop whose Q already drives a port.
proc usable_end { inst } {
  set net [[$inst findITerm Q] getNet]
  return [expr { ![first_stage $inst] && ($net eq "NULL" || [llength [$net getBTerms]] == 0) }]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set k 0 } { $k < $chain_count } { incr k } {
  set chain [lindex $chains $k]
  if { [llength $chain] == 0 } {
    utl::error FLW 922 "scan chain $k is empty"
  }
  for { set i [expr { [llength $chain] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { [usable_end [lindex $chain $i]] } {
      break
    }
  }
  if { $i < 0 } {
    utl::error FLW 923 "scan chain $k has no flop that can drive scan_out_o\[$k\]"
  }
  set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]

  # scan_in_i[k] to the first SCD, each Q to the next SCD
  set scan_in [$block findBTerm "scan_in_i\[$k\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in_i\[$k\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if { [$scd getNet] ne "NULL" } {
      $scd disconnect
    }
    $scd connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${k}_[$inst getId]"]
      $q connect $net
    }
  }

  # Last Q to scan_out_o[k], in place of the RTL's tie-off
  set scan_out [$block findBTerm "scan_out_o\[$k\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $old ne "NULL" } {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if { [string match "sg13g2_tie*" [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }

  set clock [expr { $k < $strips ? "clk" : "axi_clk" }]
  puts $report "chain $k $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $k on $clock: [llength $chain] flops, ends on [[lindex $chain end] getName]"
}
close $report
