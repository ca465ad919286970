# Setup timing, cells and area of a placed database at the slow corner

foreach lib $::env(CALTRG_LIBS) {
  read_liberty $lib
}
read_db $::env(CALTRG_ODB)
read_sdc $::env(CALTRG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3
report_wns -digits 3
report_tns -digits 3
report_design_area

set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  incr cells
  set name [$master getName]
  if { [string match "sg13g2_sdf*" $name] || [string match "sg13g2_df*" $name] } {
    incr flops
  } elseif { [string match "sg13g2_*lgcp*" $name] } {
    incr gates
  } elseif { [regexp {^sg13g2_(buf|dlygate)} $name] } {
    incr buffers
  }
}
puts "Cells: $cells, of which $flops flip-flops, $gates clock gates, $buffers buffers"
