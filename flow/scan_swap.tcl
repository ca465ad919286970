# Scan flip-flops in place of the plain ones, before the power grid

set block [ord::get_db_block]

# scan_replace crashes on this platform once the grid is built, so it runs here.
scan_replace

# Scan enable
# scan_en_i drives SCE of every scan flip-flop and every clock gate.
set port [$block findBTerm scan_en_i]
set scan_enable [$port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en_i]
  $port connect $scan_enable
}
set flops 0
set gates 0
set ties {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if { $pin eq "NULL" } {
    continue
  }
  set net [$pin getNet]
  if { $net ne "NULL" && $net ne $scan_enable } {
    $pin disconnect
    lappend ties $net
  }
  $pin connect $scan_enable
  if { [string match "*lgcp*" [[$inst getMaster] getName]] } {
    incr gates
  } else {
    incr flops
  }
}

# Tie cells left without a load
# They go in order of their names. A list of database handles sorts by
# memory address, which changes from run to run, and the order of deletion
# changes the database ids that every later stage sees.
set tie_nets [dict create]
foreach net $ties {
  dict set tie_nets [$net getName] $net
}
set removed 0
foreach net [lmap name [lsort [dict keys $tie_nets]] { dict get $tie_nets $name }] {
  if { [llength [$net getITerms]] != 1 } {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if { [string match "sg13g2_tie*" [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan enable: $flops scan flip-flops, $gates clock gates, $removed tie cells removed"
