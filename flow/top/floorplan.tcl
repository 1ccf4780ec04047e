# ----------------------------------------------------------------------------
# floorplan.tcl: top outline, lanes, queue, sensor, pins, grid, scan swap
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/common/outline.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
initialize_floorplan -die_area  [list 0 0 $block_width $block_height] \
                     -core_area [list 0 0 $block_width $block_height] \
                     -site $site_name
source $platform/openRoad/make_tracks.tcl

source flow/top/macros.tcl
source flow/top/pins.tcl
source flow/common/taps.tcl
source flow/top/grid.tcl
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_design_area
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
