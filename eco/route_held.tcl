# Route the changed nets with every other wire held

# The router moves neighbouring wires, clock trunks included, whatever their
# wire type or dont_touch flag. Here every other routed net becomes a special
# net whose shapes are special wires, which the router treats as fixed, and
# only the changed nets are routed. This runs on the DEF, because the same
# conversion on the .odb crashed the router. The changed nets' wiring is then
# copied into the database by splice.tcl.
set work $::env(CALTRG_ECO_WORK)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $work/patched.def
set block [ord::get_db_block]

# Changed nets, and held nets that an earlier pass released
set touched [dict create]
set released [dict create]
foreach list {touched released} {
  if { ![file exists $work/$list.txt] } {
    continue
  }
  set file [open $work/$list.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    if { $name ne "" } {
      dict set touched $name 1
      dict set $list $name 1
    }
  }
  close $file
}
file delete $work/retry

# Held nets
set held 0
set boxes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] \
          [expr { [$shape yMin] - [$box yMin] }] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held, with $boxes shapes as special wires"
puts "Nets to route: [dict size $touched]"

# Changed nets on Metal2 to Metal4
# Metal5 and above stay exactly as released, so the new wires stop at Metal4.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. flow route_layers.tcl]
set_routing_layers -signal Metal2-Metal4
set drc_report $work/route_drc.rpt

# A held wire can cover the pin of a spare that had no connection when the
# block was routed, and the router cannot reach that pin then. Each pass
# routes with a few search-and-repair iterations, and every held net that a
# remaining violation names is released for the next pass, which starts
# again from the DEF, unless it has wiring on Metal5 or above, which must
# stay as released. A released net keeps its wires as plain routes, so the
# router only moves it where it is in the way.
proc violations { report } {
  if { ![file exists $report] } {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -inline {violation type[^\n]*\n[^\n]*srcs:[^\n]*} $text]
}

proc upper_layers { net } {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if { [$layer getRoutingLevel] >= 5 } {
        return 1
      }
    }
  }
  return 0
}

global_route -allow_congestion -congestion_report_file $work/congestion.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(CALTRG_ECO_ITERATIONS) -verbose 1
set found [violations $drc_report]
puts "Detailed-route violations: [llength $found]"

set release {}
foreach violation $found {
  foreach { - name } [regexp -all -inline {net:(\S+)} $violation] {
    set net [$block findNet $name]
    if { $net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND} || \
      [lsearch -exact $release $name] >= 0 } {
      continue
    }
    if { [upper_layers $net] } {
      puts "Held net $name blocks a changed net but has wiring on Metal5 or above"
      continue
    }
    lappend release $name
  }
}
if { [llength $release] > 0 } {
  puts "Held nets to release: [join $release {, }]"
  set file [open $work/released.txt a]
  puts $file [join $release "\n"]
  close $file
  close [open $work/retry w]
}

set file [open $work/routed.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file
write_def $work/routed.def
