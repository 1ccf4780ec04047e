# ----------------------------------------------------------------------------
# report_modes.tcl: placed timing in the func and shift modes
# ----------------------------------------------------------------------------

set mode $::env(TIMING_MODE)
source flow/common/read_design.tcl
source flow/common/settings.tcl

set signal_layers [expr {$level eq "vsu_lane" ? $lane_signal_layers : $top_signal_layers}]
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

estimate_parasitics -placement
puts "$mode mode, placement wires"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $results/${mode}_place_endpoints.rpt

global_route -allow_congestion
estimate_parasitics -global_routing
puts "$mode mode, global route wires"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $results/${mode}_route_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $results/${mode}_route_paths.rpt
