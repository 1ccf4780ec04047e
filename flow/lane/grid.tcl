# ----------------------------------------------------------------------------
# grid.tcl: lane power grid, M5 straps as supply pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
               -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM supply bars on M4, crossed by the M5 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name lane_srams -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid lane_srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
