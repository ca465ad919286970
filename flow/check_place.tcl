# Constraints, macros and supplies of a globally placed database

foreach lib $::env(CALTRG_LIBS) {
  read_liberty $lib
}
read_db $::env(CALTRG_ODB)

# Sign-off's reading of the SDC, with the test ports held at 0. The flow
# leaves them free and unbudgeted, so that their trees get buffered.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CALTRG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]

# Spare flip-flops have their clock pin tied low by design, so they are the
# one kind of unclocked register that may stand. Any other pin in that list,
# or any other warning, still fails.
set kept {}
set spare_clocks 0
foreach line [split $setup_report "\n"] {
  if { [regexp {^\s+spare_\d+_flop/CLK$} $line] } {
    incr spare_clocks
  } else {
    lappend kept $line
  }
}
if { $spare_clocks > 0 } {
  set kept [lsearch -all -inline -not -regexp $kept "^Warning: There are $spare_clocks unclocked register/latch pins\\.$"]
}
puts "Spare flip-flops with a tied clock: $spare_clocks"
set setup_report [string trim [join $kept "\n"]]
if { $setup_report ne "" } {
  puts $setup_report
  lappend failures "check_setup"
}

# Supplies
# The grid's connection rules travel in the database. Cells added since the
# grid was built, such as port buffers, are connected by them here, so a pin
# still left without a net matches no rule at all.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
puts "Unconnected supply pins: $unconnected"
if { $unconnected > 0 } {
  lappend failures "unconnected supply pins"
}

# Macros
# Each is fixed, inside the core, on the 5 nm grid and clear of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set legal [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && \
    [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] && \
    [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
      [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      set legal 0
    }
  }
  if { !$legal } {
    puts "Illegal macro [$inst getName] at [$box xMin] [$box yMin], [$inst getPlacementStatus]"
    lappend failures "macro [$inst getName]"
  }
  lappend macros $inst
}
puts "Macros: [llength $macros]"

# Grid
# Global placement leaves the cells off their rows, so they are legalized here,
# in memory only, before the grid is checked.
detailed_placement
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts $message
    lappend failures "power grid $net"
  }
}

if { [llength $failures] > 0 } {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts "constraints, macros and supplies clean"
