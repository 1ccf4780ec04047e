# ----------------------------------------------------------------------------
# settings.tcl: top floorplan, grid and placement settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Centre region
# ----------------------------------------------------------------------------
# Queue SRAMs by side of the crossbar, nearest column first. Each column
# holds one or two SRAMs, stacked from the north strip down.
set west_srams {
  {u_data0_lo u_data0_hi}
  {u_data1_lo u_data1_hi}
  {u_be}
}
set east_srams {
  {u_data2_lo u_data2_hi}
  {u_data3_lo u_data3_hi}
  {u_addr}
}
# Room at each SRAM pin edge for its input and output registers
set sram_column_gap    4.752
set sensor_name        u_sensor
set sensor_orientation R0
# Sensor centre below the block centre, so that it sits on the rotator band
set sensor_drop        14.0

# Pin spans along the north and south edges of the centre region, as shares
# of its width
set issue_span         {0.10 0.90}
set store_span         {0.05 0.95}
set pin_pitch_tracks   3

# ----------------------------------------------------------------------------
# Power grid above M5
# ----------------------------------------------------------------------------
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.544
set m7_spacing         0.192
set m7_pitch           10.8
set m7_offset          2.0
set mesh_width         1.6
set mesh_spacing       1.0
set mesh_pitch         21.6
set mesh_offset        4.0
# pdngen's default cut arrays break the via spacing rules of V6 and V8.
set m6_m7_cut_pitch    0.078
set m8_m9_cut_pitch    0.114
# VDDS and VSS straps on M5 over the sensor's pin column, one each, on M5
# tracks inside the 0.43 um pin shapes
set sensor_strap_width   0.12
set sensor_strap_spacing 0.12
set sensor_strap_offset  0.048


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set top_place_density  0.60
