set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizing, at 1.2 V with a drop budget of 36 mV (3%) on each rail
# the block draws about 70 mA: 4 SRAMs at 80 pJ an access every cycle of 120 MHz give 38 mW,
# and about 30k cells give some 30 mW, or 18 mA/mm2 over the 1.4 mm2 of rows
# a VDD rail (Metal1, 0.44 um, 0.31 ohm/um) serves 7.56 um of rows, 0.14 uA/um; fed from both
# sides by straps 75.6 um apart it drops j r p^2 / 8 = 0.03 mV, and its via stack (10 uA, about
# 10 ohm) another 0.1 mV
# a 4 um TopMetal1 strap (5 mohm/um) fed at both ends carries its 1.6 mA column for 1.2 mm and
# drops 1.3 mV; over an SRAM each 3 um Metal5 strap (34 mohm/um) carries 1.6 mA spread over its
# length and is fed every 75.6 um, well under 0.1 mV
# so the pitch is set by via count and current density, not by the drop, and stays at 75.6 um

# standard-cell grid
# Metal5 runs the same way as Metal1, so the rails are fed by via stacks from vertical TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# VDD! covers only the 38.8 um next to the pin edge, so the first VDD strap is placed inside that band
# in each orientation; VDDARRAY! is reached by the other VDD straps
set sram_grids {
  R0 12.0
  MX 1.34
}
foreach {orient offset} $sram_grids {
  define_pdn_grid -macro -name sram_$orient -voltage_domains CORE -cells $sram_master -orient $orient \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid sram_$orient -layer Metal5 -width 3.0 -spacing 14.0 -pitch 35.0 -offset $offset
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}
