# ----------------------------------------------------------------------------
# route.tcl: top detailed route on M2 to M7
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/common/report_stage.tcl
source flow/common/extract.tcl

set signal_layers $top_signal_layers
set clock_layers  $top_clock_layers

source flow/common/route.tcl
report_stage route 0 [drc_markers $results/6_route_drc.rpt]
