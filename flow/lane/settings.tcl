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
