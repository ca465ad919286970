# Route the changed nets with every other wire held

# The router moves neighbouring wires, clock trunks included, whatever their
# wire type or dont_touch flag. Here every other routed net becomes a special
# net whose shapes are special wires, which the router treats as fixed, and
# only the changed nets are routed. This runs in a scratch session read from
# the DEF, since the router is known to crash on the same conversion made on
# an .odb. The changed nets' wiring is then copied into the database by
# splice.tcl.
set work $::env(CALTRG_ECO_WORK)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $work/patched.def
set block [ord::get_db_block]

set file [open $work/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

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

global_route -allow_congestion -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(CALTRG_ECO_ITERATIONS) -verbose 1

set violations 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
puts "Detailed-route violations: $violations"
write_def $work/routed.def
