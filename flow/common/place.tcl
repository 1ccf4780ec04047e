# ----------------------------------------------------------------------------
# place.tcl: global placement, scan stitch, spares, repair, legal placement
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $density
source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_design

# ----------------------------------------------------------------------------
# Spare cells, legalized and then held in place
# ----------------------------------------------------------------------------
# Held before the second placement, so that the function's cells settle
# around them rather than being pushed aside by them after it.
source flow/common/spares.tcl
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Second placement with the chains, then timing repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $density
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
write_db  $results/3_place.odb
write_def $results/3_place.def

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $results/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
run_hook after_place

# ----------------------------------------------------------------------------
# Global route, for congestion and wire-based timing only
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $results/place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/route_paths.rpt
