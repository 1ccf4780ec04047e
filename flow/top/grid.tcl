# ----------------------------------------------------------------------------
# grid.tcl: top power grid, bump straps and the sensor supply
# ----------------------------------------------------------------------------

add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern "^[$sensor getName]$" -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# ----------------------------------------------------------------------------
# Rails and straps of the top's own rows, mesh over the whole block
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
               -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing \
               -pitch $m6_pitch -offset $m6_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
               -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
               -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}

# M9 straps run under the bump columns, three under each pad, so that every
# feed point lies on a strap of its own net. pdngen takes the offset to a
# strap's centre line.
for {set index 0} {$index < $bump_columns} {incr index} {
  set column [expr {$bump_first + $index * $bump_pitch}]
  if {$index == $vdds_bump_column} {
    set net VDDS
  } elseif {$index % 2 == 0} {
    set net VDD
  } else {
    set net VSS
  }
  for {set strap 0} {$strap < $bump_straps} {incr strap} {
    set centre [expr {$column + ($strap - ($bump_straps - 1) / 2.0) * $bump_strap_pitch}]
    if {$centre + $bump_strap_width / 2.0 < $block_width} {
      add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -pitch [expr {2 * $block_width}] \
                     -offset $centre -nets [list $net]
    }
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Lanes: their M5 strap pins join the M6 straps above
# ----------------------------------------------------------------------------
define_pdn_grid -name lanes -macro -cells vsu_lane -voltage_domains CORE -halo $lane_halo
add_pdn_connect -grid lanes -layers {M5 M6}

# ----------------------------------------------------------------------------
# Queue SRAMs: supply bars on M4 under the M5 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name queue_srams -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid queue_srams -layers {M4 M5}

# ----------------------------------------------------------------------------
# Sensor supply
# ----------------------------------------------------------------------------
# VDDS has straps on M6 to M8 the full length of the block, in the gaps of
# the VDD and VSS pairs nearest the sensor, and its M9 strap under its bump
# column beside the sensor. The pins drop to them through M5 straps in
# the open pin strip, VSS beside VDDS.
proc strap_gap {offset pitch pair target} {
  set centre [expr {$offset + ($pair + $pitch) / 2.0}]
  return [expr {$centre + $pitch * round(($target - $centre) / $pitch)}]
}

set pin_column  [expr {$sensor_x + $sensor_strap_offset}]
set sensor_mid  [expr {$sensor_y + $sensor_height / 2.0}]
set vdds_m7 [strap_gap $m7_offset $m7_pitch [expr {2 * $m7_width + $m7_spacing}] $pin_column]
set vdds_m8 [strap_gap $mesh_offset $mesh_pitch [expr {2 * $mesh_width + $mesh_spacing}] $sensor_mid]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch [expr {2 * $block_width}] \
               -offset $vdds_m7 -nets {VDDS}
add_pdn_stripe -grid top -layer M8 -width $vdds_mesh_width -pitch [expr {2 * $block_height}] \
               -offset $vdds_m8 -nets {VDDS}
# One M6 strap in every gap of the VDD and VSS pairs over the sensor, so
# that the 2 mA of the sensor pass several via stacks to its M5 strap: with
# one M6 strap, the vias of the single crossing dropped most of 5.6%.
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set first_m6 [strap_gap $m6_offset $m6_pitch $m6_pair $sensor_y]
for {set centre $first_m6} {$centre < $sensor_y + $sensor_height} {set centre [expr {$centre + $m6_pitch}]} {
  if {$centre - $m6_width / 2.0 < $sensor_y} {
    continue
  }
  add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch [expr {2 * $block_height}] \
                 -offset $centre -nets {VDDS}
}

define_pdn_grid -name sensor_supply -macro -instances "^[$sensor getName]$" -voltage_domains CORE -halo 0
add_pdn_stripe -grid sensor_supply -layer M5 -width $sensor_strap_width -spacing $sensor_strap_spacing \
               -pitch [expr {4 * $block_width}] -offset $sensor_strap_offset -nets {VDDS VSS}
add_pdn_connect -grid sensor_supply -layers {M4 M5}
add_pdn_connect -grid sensor_supply -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDS
