# Parasitics of a routed layout, one SPEF for each corner

# The platform's extraction rules are nominal only. The slow corner takes 12%
# more capacitance and the fast corner 12% less, the spread of the kit's other
# rule sets, by scaling the capacitance unit in the file's header.
proc caltrg_extract { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef

  set file [open $stem.spef]
  set text [read $file]
  close $file
  if { [string first "*C_UNIT 1 PF" $text] < 0 } {
    utl::error FLW 931 "$stem.spef has no capacitance unit of 1 PF to scale"
  }
  set files {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    lappend files $corner ${stem}_$corner.spef
  }
  file delete $stem.spef
  return $files
}
