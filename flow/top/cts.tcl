# ----------------------------------------------------------------------------
# cts.tcl: top clock tree and repair
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/common/report_stage.tcl
source flow/top/lane_budgets.tcl

set signal_layers $top_signal_layers
set clock_layers  $top_clock_layers

source flow/common/cts.tcl
run_hook after_cts
report_stage cts -1 -1

write_db $results/4_cts.odb
