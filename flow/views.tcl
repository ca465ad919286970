# Abstract and netlists of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(CALTRG_VIEWS)

read_db $::env(CALTRG_ODB)

# Netlists without fill, with and without supply pins
# Antenna diodes stay, because the SPEF names their pins.
set fill {}
foreach name [find_physical_only_masters] {
  if { [[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL" } {
    lappend fill $name
  }
}
write_verilog -remove_cells $fill $views/caltrg.v
write_verilog -include_pwr_gnd -remove_cells $fill $views/caltrg_power.v

write_abstract_lef -bloat_occupied_layers $views/caltrg.lef
