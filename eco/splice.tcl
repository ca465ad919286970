# Copy the changed nets' new wiring into the patched database

source $::env(SCRIPTS_DIR)/load.tcl
set work $::env(CALTRG_ECO_WORK)
read_db $work/patched.odb
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Routed nets of the scratch session
# Every held net was written there as a special net, so the NETS section
# holds the routed nets and the nets without wires.
set file [open $work/routed.def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if { $start < 0 || $end < 0 } {
  utl::error FLW 951 "routed.def has no NETS section"
}
set statements [split [string range $text $start $end] ";"]
unset text

set file [open $work/touched.txt]
set touched [lsort -unique [split [string trim [read $file]] "\n"]]
close $file

# A DEF route is a list of paths. Each opens with ROUTED or NEW and a layer,
# then points, where * repeats the last coordinate, with a via name or a
# RECT patch after a point. TAPER marks a path at the default rule, which is
# the only rule of the wire in the database.
proc encode_route { net tokens } {
  global tech block
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $tokens]
  set x 0
  set y 0
  for { set index 0 } { $index < $count } { incr index } {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - NEW {
        incr index
        set layer [$tech findLayer [lindex $tokens $index]]
        if { $layer eq "NULL" } {
          utl::error FLW 952 "[$net getName]: unknown layer [lindex $tokens $index]"
        }
        $encoder newPath $layer ROUTED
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
        if { [llength $values] == 3 } {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index $close
      }
      RECT {
        lassign [lrange $tokens [expr { $index + 2 }] [expr { $index + 5 }]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 6
      }
      TAPER {
        continue
      }
      TAPERRULE {
        incr index
      }
      + {
        break
      }
      default {
        set via [$tech findVia $token]
        if { $via ne "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if { $via eq "NULL" } {
            utl::error FLW 953 "[$net getName]: unknown via or keyword $token"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

set spliced 0
foreach statement $statements {
  set tokens [regexp -all -inline {\S+} $statement]
  if { [lindex $tokens 0] ne "-" } {
    continue
  }
  set name [lindex $tokens 1]
  if { [lsearch -exact -sorted $touched $name] < 0 } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 954 "Net $name of routed.def is not in the database"
  }
  set routed [lsearch -exact $tokens ROUTED]
  if { $routed < 0 } {
    puts "Net $name has no route"
    continue
  }
  if { [$net getWire] ne "NULL" } {
    utl::error FLW 955 "Net $name already has a wire"
  }
  encode_route $net [lrange $tokens $routed end]
  incr spliced
}
puts "Nets spliced: $spliced of [llength $touched]"

# Antennas of the new wires
# Nets over the rule are listed for a spare diode and another route.
set over {}
foreach name $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" && [check_antennas -net $name] > 0 } {
    lappend over $name
  }
}
set file [open $work/antenna_nets.txt w]
puts $file [join $over "\n"]
close $file
puts "Changed nets over the antenna rule: [llength $over]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
