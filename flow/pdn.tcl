# Power grid: Metal1 rails, Metal5 straps across the SRAMs, TopMetal1 straps as block pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# The grid is built in three passes. pdngen expects the first strap layer
# above the follow-pin rails to cross them, and with Metal5 running parallel
# to the rails it stops with PDN-0179. Rails and TopMetal1 therefore go in
# first, then the Metal5 straps, then the Metal5 to TopMetal1 vias.

# Rails and block pins
# TopMetal1 straps of 4 um every 50.4 um stay under the 30 um slit limit and
# keep 21.2 um between nets.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 4.0 -pitch 50.4 -spacing 21.2 \
  -offset 12.6 -starts_with POWER
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}
pdngen
pdngen -reset

# Metal5 straps and SRAM supply pins
# The straps repeat every eight rows, so each SRAM supply pin, the 38.8 um
# periphery VDD! band too, is crossed by its own net at least once. Each strap
# lies on a rail of its own net (VSS on even row boundaries, VDD on odd ones),
# so it never touches a stacked via of the other net.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.8 -pitch 30.24 -spacing 9.54 \
  -offset 3.78 -starts_with POWER
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
pdngen
pdngen -reset

# Straps to block pins, built by the flow's own pdngen call
define_pdn_grid -name join -existing
add_pdn_connect -grid join -layers {Metal5 TopMetal1}
