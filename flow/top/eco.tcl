# ----------------------------------------------------------------------------
# eco.tcl: top repair on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/common/report_stage.tcl
source flow/top/lane_budgets.tcl
source flow/common/extract.tcl

set signal_layers $top_signal_layers
set clock_layers  $top_clock_layers

source flow/common/eco.tcl
report_stage eco 0 [drc_markers $results/7_eco_drc.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $results/7_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/7_eco_hold.rpt
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
