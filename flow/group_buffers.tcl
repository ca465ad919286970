# Repair buffers named after a fenced unit join its group

set block [ord::get_db_block]
foreach group [$block getGroups] {
  set prefixes {}
  foreach inst [$group getInsts] {
    lappend prefixes [lindex [split [$inst getName] /] 0]
  }
  set prefixes [lsort -unique $prefixes]
  set added 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" } {
      continue
    }
    if { [lsearch -exact $prefixes [lindex [split [$inst getName] /] 0]] >= 0 } {
      $group addInst $inst
      incr added
    }
  }
  puts "Group [$group getName]: $added buffers added"
}
