# ----------------------------------------------------------------------------
# floorplan.tcl: lane outline, SRAMs, pins, taps, grid, scan swap
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/lane/settings.tcl
source flow/common/outline.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
initialize_floorplan -die_area  [list 0 0 $lane_width $lane_height] \
                     -core_area [list 0 0 $lane_width $lane_height] \
                     -site $site_name
source $platform/openRoad/make_tracks.tcl

source flow/lane/macros.tcl
source flow/lane/pins.tcl
source flow/common/taps.tcl
source flow/lane/grid.tcl
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_design_area
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
