# ----------------------------------------------------------------------------
# constraints.tcl: top SDC as timed and its clock references
# ----------------------------------------------------------------------------

set corner $::env(FLOW_CORNER)
set mode   $::env(TIMING_MODE)
set views  $::env(FLOW_VIEWS)

# ----------------------------------------------------------------------------
# Routed top with the view session's extraction
# ----------------------------------------------------------------------------
read_db $::env(FLOW_INPUT_DB)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
# Parasitics first, so that the port budgets count from the registers'
# clock arrival through the built trees, port drivers included.
read_spef $views/vsu_top_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The budgets count from the clock arrival at the register nearest the
# mean, and the timing view's arcs from its clock pins. That register's
# early and late arrivals in mode func are kept beside the view, so that
# the view's port slacks can be set against the budgets.
if {$mode eq "func"} {
  set stream [open $views/vsu_top_${corner}_clocks.tsv w]
  puts $stream "clock\treference_pin\tmean_ps\tearly_ps\tlate_ps"
  foreach clock {clk apb_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set line [format "%s\t%s\t%.1f\t%.1f\t%.1f" $clock [get_full_name $reference] \
                [mean_clock_arrival $clock] [get_property $reference arrival_min_rise] \
                [get_property $reference arrival_max_rise]]
    puts $stream $line
    puts "constraints $corner: [join [split $line \t] { }]"
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
if {[info exists ::env(FLOW_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(FLOW_WRITE_SDC)
}
