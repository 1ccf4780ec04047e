# ----------------------------------------------------------------------------
# groute.tcl: top global route
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/common/report_stage.tcl
source flow/top/lane_budgets.tcl

set signal_layers $top_signal_layers
set clock_layers  $top_clock_layers

source flow/common/groute.tcl
run_hook after_groute
report_stage groute 0 -1

write_db $results/5_groute.odb
