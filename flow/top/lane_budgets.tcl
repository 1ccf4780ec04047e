# ----------------------------------------------------------------------------
# lane_budgets.tcl: the lanes' input budgets as top path limits
# ----------------------------------------------------------------------------
# The lane is signed off with its inputs arriving at most a budget after the
# mean clock of its registers. The lane's view at the top gives only its own
# setup at each pin, which the top meets with far more slack than the
# budget leaves, so nothing shortens a path that misses the budget. After
# the tree and in the ECO, each lane input gets a path limit that ends at
# the budget less a margin. A limit looser than the view's own check is not
# set. Global route leaves the limits out: repaired against them on its
# wire estimates, the top took 8,042 more buffers there.

source flow/common/port_budgets.tcl
source $::env(FLOW_LANE_CLOCK)

proc apply_lane_budgets {} {
  global lane_register_clock lane_budget_margin
  set entries [read_port_budgets $::env(FLOW_LANE_CONFIG)]
  set period  [get_property [get_clocks clk] period]
  set limited 0
  set tightest Inf
  foreach lane [get_cells -filter "ref_name == vsu_lane"] {
    set name [get_full_name $lane]
    set reference [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $lane_register_clock}]
    set budget_of [dict create]
    foreach pin [get_pins $name/* -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port ne "clk" && ![catch {port_budget $entries $port func input $period} budget]} {
        dict set budget_of [get_full_name $pin] [lindex $budget 1]
      }
    }
    set paths [find_timing_paths -to [get_pins [dict keys $budget_of]] -path_delay max \
                 -group_path_count [dict size $budget_of] -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $budget_of $pin]} {
        continue
      }
      set required [get_property $path required]
      set limit [expr {$reference + [dict get $budget_of $pin] - $lane_budget_margin - $required + $period}]
      if {$limit >= $period} {
        continue
      }
      set_max_delay $limit -to [get_pins $pin]
      incr limited
      set tightest [expr {min($tightest, $limit)}]
    }
  }
  if {$limited == 0} {
    error "lane budgets: no lane input path found"
  }
  puts [format "lane budgets: %d lane inputs limited, tightest limit %.1f ps" $limited $tightest]
}
