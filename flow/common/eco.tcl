# ----------------------------------------------------------------------------
# eco.tcl: repair on extracted wires and incremental route
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Net name to its pins, with each pin's cell, place and orientation, so that
# a net whose pins changed or moved can be found after the repair.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

load_extraction $results/6_route.spef
report_stage eco_before 0 [drc_markers $results/6_route_drc.rpt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {[llength [info procs apply_lane_budgets]]} {
  apply_lane_budgets
}
if {[llength [info procs apply_top_limits]]} {
  apply_top_limits
}
set before [net_signatures]
remove_fillers
global_route -start_incremental
if {$routed_design_repair} {
  repair_design
}
# Where a level sets eco_short_hold_only, hold is repaired only when a path
# is short of the margin. Otherwise the repair also pads endpoints that meet
# it, for coupling that no limit asks for.
proc repair_eco_hold {} {
  global eco_hold_margin eco_short_hold_only
  if {[info exists eco_short_hold_only] && $eco_short_hold_only
      && [worst_slack -min -corner fast] >= $eco_hold_margin} {
    puts [format "eco: hold %.1f ps meets the %.1f ps margin, no hold repair" \
            [worst_slack -min -corner fast] $eco_hold_margin]
    return
  }
  repair_timing -hold -hold_margin $eco_hold_margin
}

repair_timing -setup -setup_margin 0
repair_eco_hold

# Hold again in each sign-off mode. Their case analysis on scan_en changes
# the scan flops' hold checks, and paths from scan_in read 15 ps worse there
# than in the flow mode.
foreach mode {func shift} {
  set ::env(TIMING_MODE) $mode
  read_sdc $::env(FLOW_SDC)
  if {[llength [info procs apply_top_limits]]} {
    apply_top_limits
  }
  repair_eco_hold
  unset_case_analysis [get_ports scan_en]
}
# Setup once more in mode func, since the hold cells on input ports took
# some of it (2.7 ps short at the top on iss_mask, behind seven hold cells).
# With no margin this pass saw no violation before the wires were routed
# again, so it keeps the placement stages' margin.
set ::env(TIMING_MODE) func
read_sdc $::env(FLOW_SDC)
if {[llength [info procs apply_top_limits]]} {
  apply_top_limits
}
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset ::env(TIMING_MODE)
read_sdc $::env(FLOW_SDC)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# The router keeps wires whose pins stand still, so the wires of every net
# with a new, resized or moved pin are removed first.
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] \
               -top_routing_layer [lindex $signal_layers end] \
               -droute_end_iter $route_iterations \
               -output_drc $results/7_eco_drc.rpt \
               -verbose 1
run_hook after_eco_route

filler_placement $fill_masters
global_connect
check_placement
write_db $results/7_eco.odb
load_extraction $results/7_eco.spef

# The sign-off modes are reported from the saved database and extraction,
# each in a session of its own (report_modes.tcl). Here the flow's
# constraints are read again after the new extraction.
read_sdc $::env(FLOW_SDC)
if {[llength [info procs remove_output_guards]]} {
  remove_output_guards
}
