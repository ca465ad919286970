# Before global routing

source [file join [file dirname [info script]] route_capacity.tcl]

# SRAM antenna diodes
# Supplies first, then the legalizer puts each diode on the nearest free site
source [file join [file dirname [info script]] macro_diodes.tcl]
caltrg_macro_diodes 25
global_connect
detailed_placement
check_placement -verbose
caltrg_report_macro_diodes
