# Layout picture with the units in colour, for the README and the run records

read_db $::env(CALTRG_ODB)

gui::show "source $::env(CALTRG_FLOW)/picture_body.tcl" false
