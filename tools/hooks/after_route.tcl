# ----------------------------------------------------------------------------
# after_route.tcl: laypnr's mending of the router's last markers
# ----------------------------------------------------------------------------

# detailed_route can end with a few markers that more rounds do not clear.
set remaining [finish_route]
puts "finish_route: $remaining markers left"
check_wiring
detailed_route -check_only -output_drc $results/6_route_drc.rpt
