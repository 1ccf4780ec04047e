# ----------------------------------------------------------------------------
# route.tcl: lane detailed route on M2 to M5
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/lane/settings.tcl
source flow/common/report_stage.tcl
source flow/common/extract.tcl

set signal_layers $lane_signal_layers
set clock_layers  $lane_clock_layers

source flow/common/route.tcl
report_stage route 0 [drc_markers $results/6_route_drc.rpt]
