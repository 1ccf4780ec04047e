# ----------------------------------------------------------------------------
# groute.tcl: global route and repair on its wires
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# Without -allow_congestion the route stops on any overflow.
global_route -congestion_report_file $results/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_first 0 -1

# ----------------------------------------------------------------------------
# Repair at both corners on routed wires
# ----------------------------------------------------------------------------
global_route -start_incremental
if {[llength [info procs apply_top_limits]]} {
  apply_top_limits
}
if {$routed_design_repair} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
