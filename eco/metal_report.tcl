# Figures of the metal-only ECO on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CALTRG_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CALTRG_SPEF)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(CALTRG_SDC)
set block [ord::get_db_block]
set work $::env(CALTRG_ECO_WORK)

puts [format "Setup slow: wns %.3f ns, tns %.3f ns" [sta::worst_slack -max -corner slow] \
  [sta::total_negative_slack -max -corner slow]]
puts [format "Hold fast: wns %.3f ns, tns %.3f ns" [sta::worst_slack -min -corner fast] \
  [sta::total_negative_slack -min -corner fast]]

# The fanout count crashes unless a fanout check has been reported first
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "Electrical violations: slew [sta::max_slew_violation_count] capacitance\
  [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"

# The changed registers and the nets that changed
set file [open $work/cells.txt]
set cells [split [string trim [read $file]] "\n"]
close $file
puts "Cells reconnected: [join $cells {, }]"
foreach name $cells {
  set inst [$block findInst $name]
  if { [$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] } {
    report_checks -to [sta::find_pin "$name/D"] -path_delay min_max -format end -digits 3
  }
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_final_antennas.log]
puts "Antenna violations: $antennas"
