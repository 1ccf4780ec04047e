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

# ----------------------------------------------------------------------------
# Input hold against the block's reference register
# ----------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival. At
# the top alone that mean covers the top's registers, while the block's
# flat timing also counts the lanes' registers, which the tree clocks about
# 15 ps earlier, so a zero minimum input delay there lands 10 to 15 ps
# earlier at the top's registers. Inputs that end on top registers are
# repaired with their minimum delay moved that much earlier.
proc apply_port_hold_reference {} {
  global lane_register_clock lane_register_count port_hold_ports main_clock
  set top_total 0.0
  set top_count 0
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e29} {
      continue
    }
    set top_total [expr {$top_total + $arrival}]
    incr top_count
  }
  set lane_total 0.0
  set lanes 0
  foreach lane [get_cells -filter "ref_name == vsu_lane"] {
    set arrival [get_property [get_pins [get_full_name $lane]/clk] arrival_max_rise]
    set lane_total [expr {$lane_total + $lane_register_count * ($arrival + $lane_register_clock)}]
    incr lanes
  }
  if {$top_count == 0 || $lanes == 0 || ![info exists main_clock]} {
    error "port hold reference: $top_count top registers and $lanes lanes found"
  }
  set top_mean   [expr {$top_total / $top_count}]
  set block_mean [expr {($top_total + $lane_total) / ($top_count + $lanes * $lane_register_count)}]
  set offset     [expr {max(0.0, $top_mean - $block_mean)}]
  set ports {}
  foreach pattern $port_hold_ports {
    lappend ports {*}[get_ports $pattern]
  }
  set_input_delay {*}$main_clock -min [expr {-$offset}] $ports
  puts [format "port hold reference: top registers %.1f ps, block %.1f ps, %d inputs %.1f ps earlier" \
          $top_mean $block_mean [llength $ports] $offset]
}

# ----------------------------------------------------------------------------
# Output paths held inside their budgets
# ----------------------------------------------------------------------------
# throttle is the core's response to a droop. Its budget alone let repair
# leave a slow x2 register, an x1 inverter and an x2 port buffer on it, at
# 120 ps of slack, where release 1.1 gave 158 ps. Each listed port's path
# is repaired against its own required time less the guard. A path limit
# counts no capture clock latency, so it is set from the required times
# that the clock check and a trial limit give.
proc output_required {port} {
  set paths [find_timing_paths -to [get_ports $port] -path_delay max]
  if {[llength $paths] == 0} {
    error "output guards: no path to $port"
  }
  return [get_property [lindex $paths 0] required]
}

proc apply_output_guards {} {
  global port_output_guards
  set period [get_property [get_clocks clk] period]
  foreach {port guard} $port_output_guards {
    set clocked [output_required $port]
    set_max_delay $period -to [get_ports $port]
    set trial [output_required $port]
    set_max_delay [expr {$period + $clocked - $trial - $guard}] -to [get_ports $port]
    puts [format "output guards: %s required %.1f ps, repaired against %.1f ps" \
            $port $clocked [output_required $port]]
  }
}

# The guards are repair targets only, so reports read the SDC without them.
proc remove_output_guards {} {
  global port_output_guards
  foreach {port guard} $port_output_guards {
    unset_path_exceptions -to [get_ports $port]
  }
}

proc apply_top_limits {} {
  apply_port_hold_reference
  apply_output_guards
}
