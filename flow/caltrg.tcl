# Lookups shared by the CALTRG flow hooks

# Instances of the units kept by synthesis, as {path module} pairs, read from
# the synthesized netlist. The path is written as the database spells the
# flattened names, with brackets escaped.
proc caltrg_units { } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set children [dict create]
  set module ""
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*module\s+\\?(\S+?)\s*\(} $line -> name] } {
      set module $name
      dict set children $module {}
    } elseif { [regexp {^\s*endmodule} $line] } {
      set module ""
    } elseif {
      $module ne "" &&
      [regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type inst]
    } {
      dict lappend children $module [list $type $inst]
    }
  }
  close $netlist

  set units {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item module prefix
    foreach child [dict get $children $module] {
      lassign $child type inst
      if { ![dict exists $children $type] } {
        continue
      }
      set path [string map {[ \\[ ] \\]} $inst]
      if { $prefix ne "" } {
        set path "$prefix/$path"
      }
      lappend units [list $path [lindex [split $type "\$"] 0]]
      lappend pending [list $type $path]
    }
  }
  return $units
}

# Paths of the instances of one unit, ordered by the index in their names
proc caltrg_unit_paths { module } {
  set paths {}
  foreach unit [caltrg_units] {
    if { [lindex $unit 1] eq $module } {
      lappend paths [lindex $unit 0]
    }
  }
  return [lsort -dictionary $paths]
}

# Database instances below a unit's path
proc caltrg_unit_insts { path } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "$path/" [$inst getName]] == 0 } {
      lappend insts $inst
    }
  }
  return $insts
}

# Macro instances below a unit's path, by master name
proc caltrg_unit_macros { path master } {
  set macros {}
  foreach inst [caltrg_unit_insts $path] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend macros $inst
    }
  }
  return [lsort -command caltrg_compare_names $macros]
}

proc caltrg_compare_names { a b } {
  set names [lsort -dictionary [list [$a getName] [$b getName]]]
  return [expr { [lindex $names 0] eq [$a getName] ? -1 : 1 }]
}

# Core outline in microns
proc caltrg_core { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
    [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
}

# Bounding box of an instance in microns
proc caltrg_bbox { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
