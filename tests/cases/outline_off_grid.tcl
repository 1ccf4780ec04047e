# ----------------------------------------------------------------------------
# outline_off_grid.tcl: u_lane2 half a grid step off the settings
# ----------------------------------------------------------------------------

source flow/common/settings.tcl
set level vsu_top

set lane_partitions {
  u_lane0    4.320  0.000  R0
  u_lane1   77.328  0.000  R0
  u_lane2  261.576  0.000  MY
  u_lane3  334.368  0.000  MY
}

source flow/common/outline.tcl
