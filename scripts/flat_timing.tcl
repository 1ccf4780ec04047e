# ----------------------------------------------------------------------------
# flat_timing.tcl: flat timing across the top and its lanes
# ----------------------------------------------------------------------------

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set run     ${corner}_${mode}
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
set ::env(TIMING_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
set summary {}
proc note {text} {
  global summary corner mode
  lappend summary "flat $corner $mode: $text"
  puts [lindex $summary end]
}

# Property values in ps, empty where nothing is timed
proc value {text} {
  if {![string is double -strict $text] || [string match -nocase *inf* $text] || abs($text) >= 1e29} {
    return ""
  }
  return $text
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Latest (max) or earliest (min) arrival of either edge
proc arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [value [get_property $pin arrival_${side}_$edge]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  expr {[llength $times] ? [tcl::mathfunc::$side {*}$times] : ""}
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

proc lane_of {name} {
  global lanes
  set lane [lindex [split $name /] 0]
  expr {$lane in $lanes ? $lane : ""}
}

# Macros are the LEF's blocks: SRAMs and the sensor
set block_masters [dict create]
proc is_macro {cell} {
  global block_masters
  set ref [get_property $cell ref_name]
  if {![dict exists $block_masters $ref]} {
    set master [[ord::get_db] findMaster $ref]
    dict set block_masters $ref [expr {$master ne "NULL" && $master ne "" && [$master isBlock]}]
  }
  dict get $block_masters $ref
}

# The first cell pin inside a lane on the net of one of its pins
proc lane_side_pin {lane_pin} {
  set lane [lindex [split [get_full_name $lane_pin] /] 0]
  set direction [get_property $lane_pin direction]
  if {$direction eq "input"} {
    set near [get_fanout -from $lane_pin -levels 1 -flat]
  } else {
    set near [get_fanin -to $lane_pin -levels 1 -flat]
  }
  foreach pin $near {
    if {[string match $lane/* [get_full_name $pin]] && [get_property $pin direction] eq $direction} {
      return $pin
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
note [format "worst setup slack %.1f ps, total %.1f ps" $setup_worst $setup_total]
note [format "worst hold slack %.1f ps, total %.1f ps" $hold_worst $hold_total]

# Each path is reported by its endpoint, because report_checks -from a port
# that gates the clock may never end.
proc worst_paths {delay} {
  set text ""
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 3 -sort_by_slack] 0 2] {
    with_output_to_variable one {
      report_checks -path_delay $delay -to [get_property $path endpoint] \
        -path_group [list [$path path_group_name]] -format full_clock_expanded
    }
    append text $one
  }
  if {$text eq ""} {
    error "flat timing: no $delay path to report"
  }
  return $text
}
set setup_paths [worst_paths max]
set hold_paths  [worst_paths min]

# Reference registers of the SDC's port budgets, kept for the model check,
# whose block counts its budgets from a register of its own
set table [open $out_dir/${corner}_${mode}_reference.tsv w]
puts $table "clock\treference_pin\tearly_ps\tlate_ps"
foreach clock {clk apb_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} {
    error "flat timing: no reference register for the port budgets of $clock"
  }
  set early [get_property $reference arrival_min_rise]
  set late  [get_property $reference arrival_max_rise]
  note [format "%s port budgets count from %s at %.1f ps" $clock [get_full_name $reference] $late]
  puts $table [format "%s\t%s\t%.1f\t%.1f" $clock [get_full_name $reference] $early $late]
}
close $table

# ----------------------------------------------------------------------------
# Ports of the block
# ----------------------------------------------------------------------------
# A port's own slack is the worst of every path from an input or to an
# output. Clock ports get none, since theirs is that of the paths they clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set table [open $out_dir/${run}_ports.tsv w]
puts $table "port\tdirection\tmax_slack_ps\tmin_slack_ps"
set port_rows 0
set timed_ports 0
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set port [get_ports $name]
  set setup ""
  set hold ""
  if {$name ni $clock_ports} {
    set setup [value [get_property $port slack_max]]
    set hold  [value [get_property $port slack_min]]
  }
  puts $table "$name\t[get_property $port direction]\t[ps $setup]\t[ps $hold]"
  incr port_rows
  if {$setup ne "" || $hold ne ""} {
    incr timed_ports
  }
}
close $table
if {$timed_ports == 0} {
  error "flat timing: no port of the block has a timed path"
}
note "$timed_ports of $port_rows ports timed"

# ----------------------------------------------------------------------------
# Clock latency from the block's clock pins
# ----------------------------------------------------------------------------
# The SDC drives every input through a buffer cell, the clocks too. Its delay
# is the first stage of each clock path and is taken off the latencies, so
# that they count from the block's pins. Latencies are late and rising.
proc driver_delay {clock} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set registers [all_registers -clock $clock -edge_triggered]
  with_output_to_variable text {
    report_checks -path_delay max -from $registers -to $registers -format full_clock_expanded
  }
  set line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+ \\^ [string map {[ \\[ ] \\]} $port] \\(in\\)"
  if {![regexp -line $line $text -> delay]} {
    error "flat timing: no path of $clock shows the delay at its port"
  }
  return $delay
}

set clock_rows {}
foreach clock {clk apb_clk} {
  set driver [driver_delay $clock]
  note [format "%s driving cell %.1f ps, taken off the latencies" $clock $driver]

  # Sinks by group
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro $cell]} {
      continue
    }
    set lane [lane_of [get_full_name $cell]]
    dict lappend sinks all_registers $pin
    if {$lane eq ""} {
      dict lappend sinks top_registers $pin
    } else {
      dict lappend sinks lane_registers $pin
      dict lappend sinks ${lane}_registers $pin
    }
  }
  foreach lane $lanes {
    set pin [lane_side_pin [get_pins $lane/clk]]
    if {$pin ne "" && $clock in [clock_names $pin]} {
      dict lappend sinks lane_clock_pins $pin
    }
  }
  foreach cell [get_cells -hier *] {
    if {![is_macro $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock] || $clock ni [clock_names $pin]} {
        continue
      }
      if {[get_property $cell ref_name] ne "fakeregfile_64x64"} {
        dict lappend sinks sensor_pins $pin
      } elseif {[lane_of [get_full_name $cell]] eq ""} {
        dict lappend sinks top_sram_pins $pin
      } else {
        dict lappend sinks lane_sram_pins $pin
      }
    }
  }

  set order [list all_registers top_registers lane_clock_pins lane_registers]
  foreach lane $lanes {
    lappend order ${lane}_registers
  }
  lappend order top_sram_pins lane_sram_pins sensor_pins
  foreach group $order {
    if {![dict exists $sinks $group]} {
      continue
    }
    set times {}
    foreach pin [dict get $sinks $group] {
      set time [value [get_property $pin arrival_max_rise]]
      if {$time ne ""} {
        lappend times [expr {$time - $driver}]
      }
    }
    if {[llength $times]} {
      dict set clock_rows $clock $group [spread $times]
    }
  }
}

foreach needed {{clk all_registers} {clk lane_clock_pins} {clk top_sram_pins} {clk lane_sram_pins}
                {apb_clk all_registers}} {
  if {![dict exists $clock_rows {*}$needed]} {
    error "flat timing: no clock latency of [lindex $needed 0] at [lindex $needed 1]"
  }
}

set table [open $out_dir/${run}_clocks.tsv w]
puts $table "clock\tgroup\tpins\tmin_ps\tmean_ps\tmax_ps"
dict for {clock groups} $clock_rows {
  dict for {group row} $groups {
    lassign $row count low mean high
    puts $table "$clock\t$group\t$count\t[ps $low]\t[ps $mean]\t[ps $high]"
    note [format "%s latency at %s %.1f / %.1f / %.1f ps (min / mean / max of %d)" \
            $clock $group $low $mean $high $count]
  }
}
close $table

# ----------------------------------------------------------------------------
# Lane port budgets
# ----------------------------------------------------------------------------
source flow/common/port_budgets.tcl
set budgets [read_port_budgets $::env(FLAT_LANE_CONFIG)]

# Port groups of the lane
set port_groups {
  wb_data      {wb_even_data* wb_odd_data*}
  wb_valid_idx {wb_even_valid wb_even_idx* wb_odd_valid wb_odd_idx*}
  cmd_rst_id   {cmd_* rst_n lane_id*}
  chk          {chk_*}
  scan         {scan_*}
}

proc port_group {port} {
  global port_groups
  dict for {group patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  error "flat timing: lane port $port is in no port group"
}

# ----------------------------------------------------------------------------
# Lane boundary
# ----------------------------------------------------------------------------
# Times here are the timer's own, so the clock arrivals include the driving
# cell at the port. For every lane port, the registers that drive it or that
# it feeds, inside the lane and at the top, with the clock arrival at each.
# The port itself is timed at the first cell pin inside the lane, where the
# top's wire ends.
set clock_pin_of [dict create]
set lane_clock [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  dict set clock_pin_of $name $pin
  set lane [lane_of $name]
  if {$lane ne "" && ![is_macro $cell] && "clk" in [clock_names $pin]} {
    dict lappend lane_clock $lane,max [value [get_property $pin arrival_max_rise]]
    dict lappend lane_clock $lane,min [value [get_property $pin arrival_min_rise]]
  }
}

set register_rows {}
set lane_rows {}
set group_pins [dict create]
set lane_pins 0
foreach lane $lanes {
  set pins [get_pins $lane/*]
  if {[llength $pins] == 0} {
    error "flat timing: no pins on $lane"
  }
  set boundary [dict create top {} lane {}]
  foreach lane_pin $pins {
    set port [get_property $lane_pin lib_pin_name]
    # The clock pin has no data registers of its own.
    if {$port eq "clk"} {
      continue
    }
    incr lane_pins
    set direction [get_property $lane_pin direction]
    if {$direction eq "input"} {
      set outside [get_fanin -to $lane_pin -startpoints_only -flat]
      set inside  [get_fanout -from $lane_pin -endpoints_only -flat]
    } else {
      set outside [get_fanout -from $lane_pin -endpoints_only -flat]
      set inside  [get_fanin -to $lane_pin -startpoints_only -flat]
    }
    foreach {side found} [list top $outside lane $inside] {
      foreach pin $found {
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] == 0} {
          continue
        }
        set name [get_full_name $cells]
        if {![dict exists $clock_pin_of $name]} {
          continue
        }
        set time [get_property [dict get $clock_pin_of $name] arrival_max_rise]
        lappend register_rows [format "%s\t%s\t%s\t%s\t%.1f" $lane $port $side $name $time]
        dict lappend boundary $side $time
      }
    }

    # Pins that a lane_id tie-off leaves untimed are left out.
    set pin [lane_side_pin $lane_pin]
    if {$pin eq ""} {
      continue
    }
    set setup [value [get_property $pin slack_max]]
    set hold  [value [get_property $pin slack_min]]
    if {$setup eq "" && $hold eq ""} {
      continue
    }
    set group [port_group $port]
    dict lappend group_pins $lane,$group [list $pin $port $direction \
      [port_budget $budgets $port $mode $direction $period] \
      [arrival $pin max] [arrival $pin min] $setup $hold]
  }

  if {![dict exists $lane_clock $lane,max]} {
    error "flat timing: no registers found in $lane"
  }
  foreach side {top lane} {
    if {[llength [dict get $boundary $side]]} {
      lappend lane_rows [list $lane ${side}_boundary_registers {*}[spread [dict get $boundary $side]]]
    }
  }
  set time [get_property [lane_side_pin [get_pins $lane/clk]] arrival_max_rise]
  lappend lane_rows [list $lane clock_pin 1 $time $time $time]
  lappend lane_rows [list $lane all_registers_late  {*}[spread [dict get $lane_clock $lane,max]]]
  lappend lane_rows [list $lane all_registers_early {*}[spread [dict get $lane_clock $lane,min]]]
}
if {![llength $register_rows]} {
  error "flat timing: no register found at a lane boundary"
}
set arrivals [lmap row $register_rows {lindex [split $row \t] end}]
note [format "boundary clock arrivals %.1f to %.1f ps over %d registers at %d lane pins" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $register_rows] $lane_pins]

# Budget table. Limits are counted as the lane's own timing counts its port
# delays: an input by the mean late clock arrival at the lane's registers
# plus its budget, an output by the mean early arrival plus the period less
# its budget, and the early limits the other way round. Uncertainty is left
# out. The launch is the clock arrival at the register, or the port's own
# arrival, that starts the worst path through the pin.
set budget_rows {}
set least_margin {}
set least_early_margin {}
foreach lane $lanes {
  set late_reference  [lindex [spread [dict get $lane_clock $lane,max]] 2]
  set early_reference [lindex [spread [dict get $lane_clock $lane,min]] 2]
  foreach group [dict keys $port_groups] {
    if {![dict exists $group_pins $lane,$group]} {
      continue
    }
    set rows [dict get $group_pins $lane,$group]
    set budget_set [lsort -unique [lmap row $rows {lindex $row 3}]]
    if {[llength $budget_set] != 1} {
      error "flat timing: $lane $group mixes the budgets $budget_set"
    }
    lassign [lindex $budget_set 0] budget_min budget_max
    set direction [lindex $rows 0 2]
    set late_rows  [lmap row $rows {expr {[lindex $row 4] ne "" && [lindex $row 6] ne "" ? $row : [continue]}}]
    set early_rows [lmap row $rows {expr {[lindex $row 5] ne "" && [lindex $row 7] ne "" ? $row : [continue]}}]
    set setups [lmap row $rows {expr {[lindex $row 6] ne "" ? [lindex $row 6] : [continue]}}]
    set holds  [lmap row $rows {expr {[lindex $row 7] ne "" ? [lindex $row 7] : [continue]}}]
    set setup [expr {[llength $setups] ? [tcl::mathfunc::min {*}$setups] : ""}]
    set hold  [expr {[llength $holds] ? [tcl::mathfunc::min {*}$holds] : ""}]

    # Latest arrival
    set port -
    set launch ""
    set late ""
    set margin ""
    if {[llength $late_rows]} {
      set latest [lindex [lsort -real -decreasing -index 4 $late_rows] 0]
      set pin  [lindex $latest 0]
      set port [lindex $latest 1]
      set late [lindex $latest 4]
      set path [lindex [find_timing_paths -through $pin -path_delay max -sort_by_slack] 0]
      if {$path ne ""} {
        set start [get_property $path startpoint]
        set cells [get_cells -quiet -of_objects $start]
        if {[llength $cells] && [dict exists $clock_pin_of [get_full_name $cells]]} {
          set start [dict get $clock_pin_of [get_full_name $cells]]
        }
        set launch [value [get_property $start arrival_max_rise]]
      }
      if {$direction eq "input"} {
        set margin [expr {$late_reference + $budget_max - $late}]
      } else {
        set margin [expr {$early_reference + $period - $budget_max - $late}]
      }
    }

    # Earliest arrival
    set early ""
    set early_margin ""
    if {[llength $early_rows]} {
      set early [lindex [lsort -real -increasing -index 5 $early_rows] 0 5]
      if {$direction eq "input"} {
        set early_margin [expr {$early - $early_reference - $budget_min}]
      } else {
        set early_margin [expr {$early - $late_reference + $budget_min}]
      }
    }

    set path_delay [expr {$launch ne "" ? $late - $launch : ""}]
    lappend budget_rows [join [list $lane $group $direction [llength $rows] [ps $budget_min] [ps $budget_max] \
                               $port [ps $launch] [ps $path_delay] [ps $late] [ps $margin] [ps $setup] \
                               [ps $early] [ps $early_margin] [ps $hold]] \t]
    if {$margin ne "" && (![llength $least_margin] || $margin < [lindex $least_margin 0])} {
      set least_margin [list $margin $lane $group]
    }
    if {$early_margin ne "" && (![llength $least_early_margin] || $early_margin < [lindex $least_early_margin 0])} {
      set least_early_margin [list $early_margin $lane $group]
    }
  }
}
if {![llength $least_margin] || ![llength $least_early_margin]} {
  error "flat timing: no timed lane port"
}
note [format "lane budgets, least margin %.1f ps (%s %s), least early margin %.1f ps (%s %s)" \
        {*}$least_margin {*}$least_early_margin]

set table [open $out_dir/${run}_boundary.tsv w]
puts $table [join {lane group direction pins budget_min_ps budget_max_ps worst_port launch_ps path_ps arrival_ps
                   margin_ps setup_slack_ps early_arrival_ps early_margin_ps hold_slack_ps} \t]
puts $table [join $budget_rows \n]
puts $table ""
puts $table "lane\tclock_arrival_at\tpins\tmin_ps\tmean_ps\tmax_ps"
foreach row $lane_rows {
  lassign $row lane what count low mean high
  puts $table "$lane\t$what\t$count\t[ps $low]\t[ps $mean]\t[ps $high]"
}
puts $table ""
puts $table "lane\tport\tside\tregister\tclock_arrival_ps"
puts $table [join $register_rows \n]
close $table

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------
# The first hop of each chain from its scan_in port, and the hop from a top
# segment into each lane chain, timed at the first cell pin inside the lane.
set table [open $out_dir/${run}_scan_hops.tsv w]
puts $table "hop\tfrom\tto\tsetup_slack_ps\thold_slack_ps"
set hop_holds {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
  set ends [get_fanout -from [get_ports $port] -endpoints_only -flat]
  set setup [value [get_property [get_ports $port] slack_max]]
  set hold  [value [get_property [get_ports $port] slack_min]]
  puts $table "port\t$port\t[join [lmap pin $ends {get_full_name $pin}] { }]\t[ps $setup]\t[ps $hold]"
  if {$hold ne ""} {
    lappend hop_holds [list $hold $port]
  }
}
foreach lane $lanes {
  foreach lane_pin [get_pins $lane/scan_in*] {
    set pin [lane_side_pin $lane_pin]
    if {$pin eq ""} {
      continue
    }
    set starts [get_fanin -to $lane_pin -startpoints_only -flat]
    set setup [value [get_property $pin slack_max]]
    set hold  [value [get_property $pin slack_min]]
    puts $table "lane\t[join [lmap start $starts {get_full_name $start}] { }]\t[get_full_name $lane_pin]\t[ps $setup]\t[ps $hold]"
    if {$hold ne ""} {
      lappend hop_holds [list $hold [get_full_name $lane_pin]]
    }
  }
}
close $table
if {[llength $hop_holds]} {
  note [format "scan hops, least hold slack %.1f ps (%s) over %d timed hops" \
          {*}[lindex [lsort -real -index 0 $hop_holds] 0] [llength $hop_holds]]
} else {
  note "scan hops, none timed"
}

# ----------------------------------------------------------------------------
# Verdict and path record
# ----------------------------------------------------------------------------
# Margins that the grade asks of flat timing (FLAT_SETUP_MARGIN and
# FLAT_HOLD_MARGIN, in ps; 0 where unset)
set setup_margin [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(FLAT_HOLD_MARGIN)]  ? $::env(FLAT_HOLD_MARGIN)  : 0.0}]
note [format "margins asked: setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin]
set failures {}
if {$setup_worst < $setup_margin} {
  lappend failures [format "setup slack under %.1f ps" $setup_margin]
}
if {$hold_worst < $hold_margin} {
  lappend failures [format "hold slack under %.1f ps" $hold_margin]
}
# A lane is signed off against its budgets, so a top path that misses one
# fails here whatever its slack through the lane.
if {[lindex $least_margin 0] < 0 || [lindex $least_early_margin 0] < 0} {
  lappend failures "negative lane budget margin"
}
if {[llength $failures]} {
  note "FAIL, [join $failures { and }]"
} else {
  note pass
}

set record [open $out_dir/${run}.rpt w]
puts $record [join $summary \n]
puts $record "\nSetup, worst three paths\n"
puts $record $setup_paths
puts $record "\nHold, worst three paths\n"
puts $record $hold_paths
close $record

if {[llength $failures]} {
  exit 1
}
