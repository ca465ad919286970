# Placement groups for buffers added after the fences

# A cell that joins no group is pushed out of an exclusive region by every
# legalization, even when all its loads lie inside. The clock tree's leaf
# buffers and the hold buffers of the register file were moved out by up to
# 235 um so. A buffer, inverter or delay cell therefore joins the group of
# its loads, from the leaves upward. One named under a unit joins only a group
# that holds that unit, because group_buffers.tcl later adds every cell of a
# unit named in a group. Spare cells keep the group that spares.tcl gives them.
proc caltrg_joinable { inst } {
  return [expr { [$inst getGroup] eq "NULL" && ![string match spare_* [$inst getName]] && \
    [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] }]
}

proc caltrg_group_units { group } {
  global caltrg_units_of
  if { ![info exists caltrg_units_of($group)] } {
    set units {}
    foreach inst [$group getInsts] {
      if { [regexp {^(.*?[^\\])/} [$inst getName] -> unit] } {
        lappend units $unit
      }
    }
    set caltrg_units_of($group) [lsort -unique $units]
  }
  return $caltrg_units_of($group)
}

proc caltrg_load_group { inst } {
  set groups {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return "NULL"
    }
    foreach load [$net getITerms] {
      if { $load ne $iterm } {
        lappend groups [[$load getInst] getGroup]
      }
    }
  }
  set groups [lsort -unique $groups]
  if { [llength $groups] != 1 } {
    return "NULL"
  }
  set group [lindex $groups 0]
  if { $group eq "NULL" || [$group getRegion] eq "NULL" || \
    [[$group getRegion] getRegionType] ne "EXCLUSIVE" } {
    return "NULL"
  }
  if { [regexp {^(.*?[^\\])/} [$inst getName] -> unit] && \
    [lsearch -exact [caltrg_group_units $group] $unit] < 0 } {
    return "NULL"
  }
  return $group
}

proc caltrg_join_groups { } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [caltrg_joinable $inst] } {
      lappend candidates $inst
    }
  }
  set total 0
  while { [llength $candidates] > 0 } {
    set drivers {}
    foreach inst $candidates {
      if { ![caltrg_joinable $inst] } {
        continue
      }
      set group [caltrg_load_group $inst]
      if { $group eq "NULL" } {
        continue
      }
      $group addInst $inst
      incr total
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          foreach driver [[$iterm getNet] getITerms] {
            if { [$driver isOutputSignal] && [caltrg_joinable [$driver getInst]] } {
              lappend drivers [$driver getInst]
            }
          }
        }
      }
    }
    set by_name [dict create]
    foreach inst $drivers {
      dict set by_name [$inst getName] $inst
    }
    set candidates [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
  }
  puts "Buffers joined to the group of their loads: $total"
}
