# ----------------------------------------------------------------------------
# settings.tcl: lane partition floorplan and placement settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set sram_names         {u_even_lo u_even_hi u_odd_lo u_odd_hi}
# The read registers and zip stage 1 sit between the two SRAM columns, whose
# pin edges face each other. Every write bit, read address and zipped bit
# runs the length of that gap on M3 or M5, of which this share is free for
# signals once the straps, pins and cells have taken theirs.
set zip_track_share    0.5
set zip_cell_area      0.2
# Logic between the bank columns reaches the rest of the lane round either
# end of the odd column, and the two passages carry about the same traffic,
# so the block takes this share of the free height above it. A share of 0.4
# crowded the north passage (136% of its tracks at global route).
set north_passage      0.5
# Share of the width beside the SRAM columns that lies between them. Judged
# at placement's global route: a gap of 28 um (share 0.52) left 490
# congested gcells in the passages, 36 um (0.67) left 4 and 44 um (0.82) 1.
set datapath_share     0.75
# Soft placement blockages cover the passages at both ends of the odd
# column, over its width and this far on either side.
set passage_reach      4.0

# Pin bands on the inner (east) edge, as shares of the lane height. Chunks
# leave at the height of the crossbar, commands arrive from the issue logic
# above it.
set command_band       {0.68 0.96}
set control_band       {0.65 0.68}
set chunk_band         {0.35 0.65}
set scan_band          {0.03 0.10}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set lane_place_density 0.62

# ----------------------------------------------------------------------------
# Spare sizing case
# ----------------------------------------------------------------------------
# A change of twelve gates and two registers in any unit: reach in um and
# the spares needed, within reach of every register
set lane_spare_cases {}
set lane_spare_anywhere {
  30 {
    SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Depth and side clearance of the openings left in the M5 obstruction at the
# north pins. The router takes an obstruction for wide metal, which keeps
# 0.072 um, so the openings of neighbouring pins merge into one.
set pin_notch_depth     0.3
set pin_notch_clearance 0.072

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The ECO repairs hold only where a path is short of its margin, as at the
# top. In release 1.0 it added 462 hold cells to the lane where one endpoint
# was short of the margin.
set eco_short_hold_only 1
