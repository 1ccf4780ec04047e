# ----------------------------------------------------------------------------
# settings.tcl: block-wide floorplan and flow settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit grid
# ----------------------------------------------------------------------------
set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270
set m5_pitch           0.048
# Lane edges and partition positions stay on this grid, the least common
# multiple of the site width and the M5 pitch.
set partition_grid     0.432

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Frozen at the RTL freeze, so that a later synthesis run leaves the hand-off
# outline where it is. The lane, channel and block widths are odd multiples
# of half the partition grid, and every lane origin lies on the grid.
set block_width        404.568
set block_height       80.730
set lane_width         70.200
set lane_height        76.680
set west_strip         4.320
set north_strip        4.050
set channel_width      2.808
set channel_max        10.0

# Lanes west to east: instance, origin x and y, orientation
set lane_partitions {
  u_lane0    4.320  0.000  R0
  u_lane1   77.328  0.000  R0
  u_lane2  261.360  0.000  MY
  u_lane3  334.368  0.000  MY
}

set lane_utilization   0.52
set top_utilization    0.50
set lane_count         4
set lane_srams         4
set top_srams          10
set slvt_limit         32.0
set sram_master        fakeregfile_64x64
set sensor_master      droop_temp_sensor

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set sram_halo          1.0
# M4 spacing to wide metal, kept between stacked SRAMs
set sram_row_gap       0.072
set lane_halo          0.5
set sensor_halo        2.0
set sensor_reach       25.0
set sensor_blocked     {M1 M2 M3 M4 M5}
# Share of the sensor and its keep-out that the blockages must cover; the
# rest is the open strip at the pin edge.
set sensor_blocked_share 0.85
# A macro pin edge faces logic when this much room beyond it is free of
# other macros and inside the die.
set pin_probe          2.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25.0

# ----------------------------------------------------------------------------
# Power grid, rails and M5 straps of both levels
# ----------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set strap_width        0.12
set strap_spacing      0.072
# Each SRAM supply bar on M4 is 8.17 um long; a pitch under half of that
# crosses every bar with at least two straps of its net.
set strap_pitch        3.984
set strap_offset       0.504

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set lane_signal_layers {M2 M5}
set lane_pin_layers    {M4 M5}
set top_signal_layers  {M2 M7}
set top_pin_layers     {M4 M5}
set top_power_layers   {M8 M9}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_exclude       {*first_stage*}
# Chains by clock domain, each with the scan_in and scan_out bits it uses
set lane_chains        {clk {0 1 2 3}}
set top_chains         {clk {16 17 18 19} apb_clk {20}}
# Top chains that pass through a lane chain, each behind a segment of top
# flops of the lane chain's domain. The lane pin that a bit reaches is the
# one that the netlist gives its scan_in port.
set lane_chain_ports   {0 15}
# Longest chain over shortest, in flops, over all chains of a domain in the
# block, lane chains counted with their segments
set chain_balance      1
# Chain lengths that each level's stitch writes into its results folder
set chain_table_name   scan_chains.tsv
# Loads on any one net of the scan enable tree
set scan_enable_fanout 64
# Band of leaf clock arrival at FF, in ps, within which the reordered chains
# take the nearest leaf next
set scan_leaf_band     5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group: cell and count, all in the base threshold flavour
set spare_cells {
  SDFHx1_ASAP7_75t_R   3
  INVx1_ASAP7_75t_R    4
  BUFx2_ASAP7_75t_R    1
  NAND2x1_ASAP7_75t_R  3
  NOR2x1_ASAP7_75t_R   3
  AND2x2_ASAP7_75t_R   2
  OR2x2_ASAP7_75t_R    2
  AOI21x1_ASAP7_75t_R  1
  OAI21x1_ASAP7_75t_R  1
  XOR2x1_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R   1
}
set spare_prefix           spare
set spare_register_pattern {^SDFH}
set spare_tie              TIELOx1_ASAP7_75t_R
set spare_clock            clk
set spare_clock_pin        CLK
# Spare registers farther than this from a leaf take a buffer of their own.
set spare_clock_reach      10.0
set spare_clock_buffer     BUFx4f_ASAP7_75t_L
# Every register and gate must lie within the reach of a group's centre.
# Groups are spread to cover the rows at a smaller radius, which leaves
# room for legal placement and for cells that repair adds later.
set spare_reach            20.0
set spare_cover_radius     15.0
set spare_sample_step      2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set utilization_growth 0.12
set route_adjustment   0.25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Times in ps. The slew aim is at SS, which leaves the typical corner under
# the kit's 60 ps at the register pins.
set clock_max_skew     30
set clock_max_slew     60
# Tree cells in LVT, strong drives only. With the builder's own choice of RVT
# cells a lane took six levels of about 40 ps each at SS, and the top nine.
set clock_root_cell    BUFx24_ASAP7_75t_L
set clock_tree_cell    BUFx16f_ASAP7_75t_L
set clock_leaf_cell    BUFx12f_ASAP7_75t_L
set clock_cells        {}
foreach drive {4f 6f 8 10 12f 16f 24} {
  lappend clock_cells BUFx${drive}_ASAP7_75t_L
}
# Macro clock pins hung on the register tree: master, pins and how far they
# lead the macro's input registers. The SRAM lead covers most of its 50 ps
# hold without delay cells on every input.
set hung_clocks        {fakeregfile_64x64 {rclk wclk} 40}
# Buffers that trim a hung pin's arrival between two tree levels. BUFx2
# drove an SRAM's two clock pins at 380 ps, over the kit's 320 ps limit.
set hung_clock_cells   {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set lane_clock_layers  {M4 M5}
set top_clock_layers   {M4 M7}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin       10
# Slew, load and fanout repair on routed wires
set routed_design_repair 1
# Hold in a lane reads 4 to 6 ps worse in the flat run than alone.
set hold_margin        10
# The ECO keeps only part of the margin, because every hold cell it adds
# costs another pass of the router.
set eco_hold_margin    5

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_iterations   64
# Each threshold flavour needs its own fillers, since a gap takes the implant
# of its neighbours.
set fill_masters       {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
set extraction_rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
