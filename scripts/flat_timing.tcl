# ----------------------------------------------------------------------------
# flat_timing.tcl: flat timing across the top and its lanes
# ----------------------------------------------------------------------------

set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set lanes   {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier vsu_top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Parasitics first, so that the port budgets of the SDC count from the
# registers' mean clock arrival through the built trees.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
set ::env(TIMING_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
if {$corner eq "ss"} {
  set delay max
} else {
  set delay min
}
report_checks -path_delay $delay -group_path_count 20 -format end > $out_dir/${corner}_endpoints.rpt
report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/${corner}_paths.rpt
set worst [sta::worst_slack_cmd $delay]
set total [sta::total_negative_slack_cmd $delay]

# ----------------------------------------------------------------------------
# Clock arrival at the registers on both sides of each lane boundary
# ----------------------------------------------------------------------------
# For every lane port, the registers that drive it or that it feeds, inside
# the lane and at the top, with the clock arrival at each.
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

set table [open $out_dir/${corner}_boundary.tsv w]
puts $table "lane\tport\tside\tregister\tclock_arrival_ps"
set spread_min  1e9
set spread_max -1e9
set rows 0
set lane_pins 0
foreach lane $lanes {
  set pins [get_pins $lane/*]
  if {[llength $pins] == 0} {
    error "flat timing: no pins on $lane"
  }
  foreach lane_pin $pins {
    set port [get_property $lane_pin lib_pin_name]
    # The clock pin has no data registers of its own.
    if {$port eq "clk"} {
      continue
    }
    incr lane_pins
    if {[get_property $lane_pin direction] eq "input"} {
      set outside [get_fanin -to $lane_pin -startpoints_only -flat]
      set inside  [get_fanout -from $lane_pin -endpoints_only -flat]
    } else {
      set outside [get_fanout -from $lane_pin -endpoints_only -flat]
      set inside  [get_fanin -to $lane_pin -startpoints_only -flat]
    }
    foreach {side pins} [list top $outside lane $inside] {
      foreach pin $pins {
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] == 0} {
          continue
        }
        set name [get_full_name $cells]
        if {![dict exists $clock_pin_of $name]} {
          continue
        }
        set arrival [get_property [dict get $clock_pin_of $name] arrival_max_rise]
        puts $table [format "%s\t%s\t%s\t%s\t%.1f" $lane $port $side $name $arrival]
        set spread_min [expr {min($spread_min, $arrival)}]
        set spread_max [expr {max($spread_max, $arrival)}]
        incr rows
      }
    }
  }
}
close $table
if {$rows == 0} {
  error "flat timing: no register found at a lane boundary"
}

puts [format "flat %s: worst %s slack %.1f ps, total %.1f ps" $corner $delay \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
puts [format "flat %s: boundary clock arrivals %.1f to %.1f ps over %d registers at %d lane pins" \
        $corner $spread_min $spread_max $rows $lane_pins]

if {$worst < 0} {
  puts "flat $corner: FAIL, negative $delay slack"
  exit 1
}
puts "flat $corner: pass"
