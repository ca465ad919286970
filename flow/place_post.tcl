# After global placement

source [file join [file dirname [info script]] scan_enable_release.tcl]

# The spare script shares variables with its procedures, and hooks are
# sourced inside a procedure, so it runs at the global level
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
