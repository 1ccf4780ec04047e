# ----------------------------------------------------------------------------
# route.tcl: detailed route and fill
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -bottom_routing_layer [lindex $signal_layers 0] \
               -top_routing_layer [lindex $signal_layers end] \
               -droute_end_iter $route_iterations \
               -output_drc $results/6_route_drc.rpt \
               -verbose 1
run_hook after_route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement

# The database is written ahead of the extraction, which drops the router's
# patches.
write_db $results/6_route.odb
load_extraction $results/6_route.spef
