# ----------------------------------------------------------------------------
# report_modes.tcl: timing in one sign-off mode, placed or routed
# ----------------------------------------------------------------------------

set mode     $::env(TIMING_MODE)
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set routed   [info exists ::env(FLOW_SPEF)]
source flow/common/settings.tcl

# Each mode takes a session of its own and the SDC alone, as sign-off does.
# Read after another mode, or after the flow's own constraints, the SDC
# leaves the earlier case analysis and path limits in place.

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
read_db $::env(FLOW_INPUT_DB)
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
if {$routed} {
  # Extraction first, then the constraints with the tree built
  source flow/common/report_stage.tcl
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(FLOW_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]

  set stage $::env(FLOW_STAGE)
  report_stage ${stage}_$mode 0 -1
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    > $results/${stage}_${mode}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $results/${stage}_${mode}_hold.rpt
} else {
  # Placed: wire estimates
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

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
}
