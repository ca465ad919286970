# Spare antenna diodes on changed nets that break the antenna rule

source $::env(SCRIPTS_DIR)/load.tcl
set work $::env(CALTRG_ECO_WORK)
read_db $work/patched.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spares.tcl]

proc read_list { path } {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}
set touched [read_list $work/touched.txt]

# Each diode goes beside the load farthest from the driver, at the end of the
# long new wire whose charge the rule counts.
set count 0
foreach name [read_list $work/antenna_nets.txt] {
  set net [$block findNet $name]
  set driver [[driver_of $net] getInst]
  set farthest NULL
  foreach load [loads_of $net] {
    set reach [distance [location $driver] [location [$load getInst]]]
    if { $farthest eq "NULL" || $reach > $longest } {
      set farthest [$load getInst]
      set longest $reach
    }
  }
  set spare [nearest_spare sg13g2_antennanp [list $farthest]]
  set tie [[$spare findITerm A] getNet]
  if { $tie ne "NULL" && [lsearch -exact $touched [$tie getName]] < 0 } {
    lappend touched [$tie getName]
    if { [$tie getWire] ne "NULL" } {
      odb::dbWire_destroy [$tie getWire]
    }
  }
  connect_spare $spare [list A $net] {} diode_$count
  incr count
}
puts "Spare diodes connected: $count"

set file [open $work/touched.txt w]
puts $file [join $touched "\n"]
close $file
set file [open $work/cells.txt a]
puts $file [join $changed_cells "\n"]
close $file
write_db $work/patched.odb
write_def $work/patched.def
