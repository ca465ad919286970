# Worst slack of one mode on a stage's database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CALTRG_ODB)
# Extracted parasitics are read before the SDC, as sign-off reads them, since
# the SDC picks its port budgets' reference pins by clock arrival when read.
if { [info exists ::env(CALTRG_SPEF)] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CALTRG_SPEF)_$corner.spef
  }
  set parasitics extracted
}
set ::clock_tree_built 1
read_sdc $::env(CALTRG_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { ![info exists parasitics] } {
  estimate_parasitics -placement
  set parasitics placement
}

set mode [file rootname [file tail $::env(CALTRG_MODE_SDC)]]
set report $::env(CALTRG_MODE_REPORT)
set channel [open $report a]
puts $channel "Mode $mode on [file tail $::env(CALTRG_ODB)], $parasitics parasitics"
close $channel
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set channel [open $report a]
    puts $channel "$mode $corner [expr { $side eq "max" ? "setup" : "hold" }]"
    close $channel
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 >> $report
  }
}
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
