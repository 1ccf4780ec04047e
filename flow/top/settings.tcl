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
# A VDD strap crosses the lanes at their mid height (38.34 um). The IR
# analysis takes each lane's current in at the middle of its M5 pin straps;
# with the nearest crossing 2.4 um away on a 5.4 um pitch, 1.9 mA on a
# 0.12 um strap dropped 17.8 mV there. The pitch also leaves the sensor's
# two VDDS pin heights in gaps of the pairs, where VDDS straps cross them.
# No M6 strap runs along the lanes' north edge (75.6 um), where 1,024
# writeback nets drop onto the lane pins, so that the via arrays of a pair
# stay out of that band: the top pair on this pitch ends at 72.6 um.
set m6_pitch           5.6
set m6_offset          4.74
set m7_width           0.544
set m7_spacing         0.192
set m7_pitch           10.8
set m7_offset          2.0
# M8 and M9 carry no signals, so the M8 mesh spreads the current between
# the bump columns. At 1.6 um on a 21.6 um pitch, with bump columns of each
# net 100 um apart, VDD dropped 15.2% at a queue SRAM; on a 10.8 um pitch
# M8 still carried 3.6 mA over 9 um (8.8 mV) beside the centre bumps. The
# deck allows M8 and M9 up to 2 um wide, 1 um apart; pdngen left out M9
# straps of 1.8 um and more at most offsets, and any strap of its own
# definition less than about 2.5 um from another, so the mesh runs in groups
# of four straps, 2 VDD and 2 VSS per 16 um (3.2 um of each net, against
# 1.6 per 10.8 um before).
set mesh_width         1.6
set mesh_spacing       1.0
set mesh_pitch         16.0
set mesh_offset        1.0
# VDDS strap on M8 in the gap between two groups nearest the sensor
set vdds_mesh_width    1.6
# pdngen's default cut arrays break the via spacing rules of V6 and V8.
set m6_m7_cut_pitch    0.078
set m8_m9_cut_pitch    0.114
# Bumps from the assumed bump pattern: an array on a 25 um pitch, columns
# from x = 12.5 um and rows at y = 15, 40 and 65 um, VDD and VSS in a
# checkerboard, so that each net has a bump in every column. Two bumps of
# the column beside the sensor's pin edge are VDDS. With one net a column
# and two rows, the drop reached 5.8% on VDD and 6.8% on VSS.
set bump_first         12.5
set bump_pitch         25.0
set bump_columns       16
set vdds_bump_column   7
# Six M9 straps under each column, VDD (or VDDS) and VSS alternating
set bump_strap_width   1.6
set bump_strap_pitch   3.8
set bump_straps        6
# VDDS and VSS straps on M5 over the sensor's pin column, one each, on M5
# tracks inside the 0.43 um pin shapes
set sensor_strap_width   0.12
set sensor_strap_spacing 0.12
set sensor_strap_offset  0.048


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set top_place_density  0.60
# Registers held in a region under their north port: port and instance,
# half width of the region, its depth and its gap to the die edge, in um
set port_registers        {throttle u_sensor_if.throttle*}
set port_register_reach   4.0
set port_register_depth   6.48
set port_register_edge    1.08

# ----------------------------------------------------------------------------
# Spare sizing cases
# ----------------------------------------------------------------------------
# Release 1.2's DROOP.STICKY change, 48 cells, in the spare types: its clk
# part beside the droop register and its APB part beside the read data
# register that it fed. Reach in um, then anchor and spares needed.
set top_spare_cases {
  droop_sticky 50 {
    {u_sensor_if.throttle$_DFF_P_} {
      SDFHx1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4 XOR2x1_ASAP7_75t_R 1
      OAI21x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1
    }
    {u_apb.prdata_low\[1\]$_SDFF_PP0_} {
      SDFHx1_ASAP7_75t_R 8 INVx1_ASAP7_75t_R 8 BUFx2_ASAP7_75t_R 2
      NAND2x1_ASAP7_75t_R 12 NOR2x1_ASAP7_75t_R 10 AND2x2_ASAP7_75t_R 7
      OR2x2_ASAP7_75t_R 6 XOR2x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 1
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A limit on the slew at each register pin, at SS. With the aim alone, the
# tree took a register 31 um from the rest of its gated cluster into that
# cluster's leaf, and its pin read 67.5 ps at TT once routed, over the
# kit's 60 ps.
set clock_max_sink_slew 60
# The sensor's clock pin is timed against the top registers, with no lead,
# since its inputs need only 15 ps of hold.
lappend hung_clocks droop_temp_sensor {clk} 0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# No slew repair on global routes or in the ECO. On the routes over the
# lanes it buffered some 5,900 nets for sharper edges that no limit asks
# for (9,761 buffers), where placement and the tree had left none open.
set routed_design_repair 0
# The ECO repairs hold only where a path is short of its margin. With the
# routed top meeting hold by 7.1 ps, the repair padded 731 endpoints for
# coupling with 630 buffers (52 um2), which took the routed top past its
# utilization target.
set eco_short_hold_only 1
# Setup repair after the tree took the buffers between wb_odd_idx[2], [3]
# and [4] and a lane's pins, which sign-off's port buffer check fails.
set fixed_port_nets    1

# ----------------------------------------------------------------------------
# Lane input budgets
# ----------------------------------------------------------------------------
# Paths into the lanes are repaired to this much inside their budgets.
set lane_budget_margin 10
# Inputs whose minimum delay counts from the block's reference register,
# lanes included, in the top's hold repair
set port_hold_ports    {iss_valid iss_desc[*] iss_mask[*] rst_n st_credit}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend port_hold_ports "scan_in\[$bit\]"
}
# Outputs repaired against the period less a guard, in ps. The lane chains
# end on scan_out[0] to [19] through wire alone, and flat timing, which
# counts their budgets from the mean over the lanes' registers too, read
# them 38 ps later than the top with the lanes' views (-31.3 against +7.0 ps
# at 909 ps), so they take that and the 10 ps margin of the grade.
set port_output_guards {throttle 160}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend port_output_guards "scan_out\[$bit\]" 50
}
