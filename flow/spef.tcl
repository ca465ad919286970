# SPEF of a routed database at each corner

source [file join [file dirname [info script]] extract.tcl]

read_db $::env(CALTRG_ODB)
caltrg_extract $::env(CALTRG_SPEF)
