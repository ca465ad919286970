# Hand-off SDC of one mode, as sign-off reads it

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(CALTRG_VIEWS)
set mode $::env(CALTRG_MODE)

read_db $::env(CALTRG_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/caltrg_$corner.spef
}

# Sign-off picks each port budget's reference register per corner. With both
# corners loaded, the register picked is the one nearest the mean arrival at
# both, so one file serves the two corners.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CALTRG_VIEW_SDC)

write_sdc -no_timestamp $views/caltrg_$mode.sdc
