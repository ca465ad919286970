# Antenna diodes at the SRAMs

# check_antennas knows an SRAM only by its LEF, while in the GDS the metal and
# gates inside it count too, so a routed SRAM input can break the rule where
# the flow sees none. Each SRAM input gets an sg13g2_antennanp just outside
# the halo in front of its pin, and each gate that an SRAM output drives gets
# one beside it. A pin or gate with a diode on its net within reach takes no
# other. The first pass reaches 25 um, so nearly every pin gets a diode of
# its own. Legalization then pushes diodes along the crowded SRAM edges, so
# the passes after a repair reach 100 um and add diodes only to the nets that
# a new buffer cut off.
set ::caltrg_diode_halo 10.08

proc caltrg_diode_near { net x y reach } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $distance <= $reach } {
      return 1
    }
  }
  return 0
}

proc caltrg_add_diode { net x y group } {
  set block [ord::get_db_block]
  while { [$block findInst sram_diode_$::caltrg_diode_index] ne "NULL" } {
    incr ::caltrg_diode_index
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] sram_diode_$::caltrg_diode_index]
  [$diode findITerm A] connect $net
  $diode setLocation [expr { round($x) }] [expr { round($y) }]
  $diode setPlacementStatus PLACED
  if { $group ne "NULL" } {
    $group addInst $diode
  }
  return $diode
}

proc caltrg_macro_diodes { reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $reach_um * $dbu }]
  set row [expr { 3.78 * $dbu }]
  set halo [expr { $::caltrg_diode_halo * $dbu }]
  set ::caltrg_diode_index 0
  set inputs 0
  set loads 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
        continue
      }

      # Input: in front of the pin, on the far side of the halo
      if { [$iterm isInputSignal] } {
        set pin [$iterm getBBox]
        set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
        set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        if { [caltrg_diode_near $net $x $y $reach] } {
          continue
        }
        set outward [expr { $halo + (0.5 + $inputs % 3) * $row }]
        set edges [list [list [expr { $y - [$macro yMin] }] $x [expr { [$macro yMin] - $outward }]] \
          [list [expr { [$macro yMax] - $y }] $x [expr { [$macro yMax] + $outward }]] \
          [list [expr { $x - [$macro xMin] }] [expr { [$macro xMin] - $outward }] $y] \
          [list [expr { [$macro xMax] - $x }] [expr { [$macro xMax] + $outward }] $y]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance place_x place_y
        caltrg_add_diode $net $place_x $place_y NULL
        incr inputs
        continue
      }

      # Output: beside each gate it drives
      if { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if { $load eq $iterm || ![$load isInputSignal] || [[$cell getMaster] isBlock] || \
            [[$cell getMaster] getType] eq "CORE_ANTENNACELL" } {
            continue
          }
          set box [$cell getBBox]
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          if { [caltrg_diode_near $net $x $y $reach] } {
            continue
          }
          set group [$cell getGroup]
          if { $group ne "NULL" && ([$group getRegion] eq "NULL" || \
            [[$group getRegion] getRegionType] ne "EXCLUSIVE") } {
            set group NULL
          }
          caltrg_add_diode $net $x $y $group
          incr loads
        }
      }
    }
  }
  puts "SRAM diodes added: $inputs at inputs, $loads at gates that outputs drive"
  return [expr { $inputs + $loads }]
}

# Farthest diode from the pin or gate that it protects, after legalization
proc caltrg_report_macro_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set farthest 0
  set missing 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
        continue
      }
      set targets {}
      if { [$iterm isInputSignal] } {
        lappend targets [$iterm getBBox]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if { $load ne $iterm && [$load isInputSignal] && ![[$cell getMaster] isBlock] && \
            [[$cell getMaster] getType] ne "CORE_ANTENNACELL" } {
            lappend targets [$cell getBBox]
          }
        }
      }
      foreach box $targets {
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set best ""
        foreach other [$net getITerms] {
          set diode [$other getInst]
          if { [[$diode getMaster] getType] ne "CORE_ANTENNACELL" } {
            continue
          }
          set dbox [$diode getBBox]
          set distance [expr { abs(([$dbox xMin] + [$dbox xMax]) / 2 - $x) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $y) }]
          if { $best eq "" || $distance < $best } {
            set best $distance
          }
        }
        incr count
        if { $best eq "" } {
          incr missing
        } elseif { $best > $farthest } {
          set farthest $best
        }
      }
    }
  }
  puts [format "SRAM diodes: %d pins and gates, %d without a diode, farthest diode %.1f um" \
    $count $missing [expr { double($farthest) / $dbu }]]
  return $missing
}
