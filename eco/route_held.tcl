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

# Patches
# The path iterator below leaves out the RECT patches of a route, and the
# router then did not see them: a trial on the release 1.5 candidate broke
# Metal2 spacing to such patches in five places that only sign-off's check
# found. They are read from the DEF text and held as well.
set file [open $work/patched.def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set patches [dict create]
foreach statement [split [string range $text $start $end] ";"] {
  if { [string first RECT $statement] < 0 } {
    continue
  }
  set tokens [regexp -all -inline {\S+} $statement]
  if { [lindex $tokens 0] ne "-" } {
    continue
  }
  set name [lindex $tokens 1]
  set layer ""
  set x 0
  set y 0
  set count [llength $tokens]
  for { set index 2 } { $index < $count } { incr index } {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - NEW {
        incr index
        set layer [lindex $tokens $index]
      }
      ( {
        set close [lsearch -start $index $tokens )]
        set values [lrange $tokens [expr { $index + 1 }] [expr { $close - 1 }]]
        if { [lindex $values 0] ne "*" } {
          set x [lindex $values 0]
        }
        if { [lindex $values 1] ne "*" } {
          set y [lindex $values 1]
        }
        set index $close
      }
      RECT {
        lassign [lrange $tokens [expr { $index + 2 }] [expr { $index + 5 }]] x1 y1 x2 y2
        dict lappend patches $name [list $layer [expr { $x + min($x1, $x2) }] [expr { $y + min($y1, $y2) }] \
          [expr { $x + max($x1, $x2) }] [expr { $y + max($y1, $y2) }]]
        incr index 6
      }
    }
  }
}
unset text
set tech [[ord::get_db] getTech]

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
  if { [dict exists $patches [$net getName]] } {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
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
source [file join [file dirname [info script]] .. flow route_capacity.tcl]
set_routing_layers -signal Metal2-Metal4
set drc_report $work/route_drc.rpt

# Held wires become separate boxes, so the router reads each at its own
# width and keeps only the narrow-wire spacing to them, while sign-off's check
# reads the merged shape. Two routes of the release 1.5 candidate broke Metal2
# spacing to held nets so. The changed nets therefore keep twice the spacing.
create_ndr -name eco_spacing -spacing {*2}
foreach name [dict keys $touched] {
  assign_ndr -ndr eco_spacing -net $name
}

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
