# ----------------------------------------------------------------------------
# hold_classes.tcl: hold cells by end pin and clock leaves
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_design.tcl
set_propagated_clock [all_clocks]

set stage $::env(HOLD_STAGE)
set table $::env(HOLD_TABLE)
set spef  [file rootname $::env(FLOW_INPUT_DB)].spef
if {[file exists $spef]} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads past the hold cells that follow a cell: each as a list of the last
# hold cell and either an instance pin or an output port.
proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list $current port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend ends [list $current pin $iterm]
      }
    }
  }
  return $ends
}

proc end_class {kind object} {
  if {$kind eq "port"} {
    return output_port
  }
  set inst   [$object getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$object getMTerm] getName]
  if {[string match output* [$inst getName]]} {
    return output_port
  }
  if {$master eq "vsu_lane"} {
    return lane_input
  }
  if {$master eq "fakeregfile_64x64"} {
    return sram_input
  }
  if {$master eq "droop_temp_sensor"} {
    return sensor_input
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return [expr {$pin eq "SI" ? "scan_input" : $pin eq "SE" ? "scan_enable" : "data_input"}]
  }
  if {[string match ICG* $master]} {
    return gate_enable
  }
  return logic_input
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
proc clock_iterm {inst} {
  foreach name {CLK clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock pin of the instance that holds a path's pin, or NULL at a port
proc clock_of_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [clock_iterm [$iterm getInst]]
}

proc launch_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  switch -glob [$master getName] {
    vsu_lane          { return lane }
    fakeregfile_64x64 { return sram }
    droop_temp_sensor { return sensor }
    default           { return register }
  }
}

# Early rising arrival at the fast corner
proc early_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\((?:apb_)?clk \^\) r ([-0-9.]+):} $text -> early]} {
    return ""
  }
  return $early
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set ends [chain_ends $inst]
  if {[llength $ends] == 0} {
    continue
  }
  lassign [lindex $ends 0] last kind object
  set class [end_class $kind $object]
  set key [list $class [$last getName]]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[dict exists $chains $key]} {
    lassign [dict get $chains $key] cells um2
    dict set chains $key [list [expr {$cells + 1}] [expr {$um2 + $area}]]
  } else {
    dict set chains $key [list 1 $area]
  }
}

# ----------------------------------------------------------------------------
# Launch and capture of each chain
# ----------------------------------------------------------------------------
# The worst hold path through the last cell of a chain gives the launch.
# Skew is as the check times it: late capture less early launch, less the
# pessimism that the shared part of the tree removes.
set rows {}
dict for {key figures} $chains {
  lassign $key class last
  lassign $figures cells um2
  set through [get_pins -of_objects [get_cells $last] -filter "direction == output"]
  set path_end [find_timing_paths -through $through -path_delay min -corner fast -group_path_count 1]
  set from untimed
  set leaf none
  set skew ""
  if {$path_end ne ""} {
    set from    [launch_kind [$path_end startpoint]]
    set launch  [clock_of_pin [$path_end startpoint]]
    set capture [clock_of_pin [$path_end pin]]
    if {$launch ne "NULL" && $capture ne "NULL"} {
      set leaf [expr {[$launch getNet] eq [$capture getNet] ? "same" : "other"}]
      set early [early_arrival $launch]
      if {$early ne ""} {
        set skew [expr {([$path_end target_clk_delay] + [$path_end crpr]) * 1e12 - $early}]
      }
    }
  }
  set row [list $class $from]
  if {![dict exists $rows $row]} {
    dict set rows $row [dict create cells 0 um2 0.0 chains 0 same 0 other 0 below_0 0 \
      0_to_10 0 10_to_20 0 over_20 0 skew 0.0 timed 0]
  }
  set figures [dict get $rows $row]
  dict incr figures cells $cells
  dict set figures um2 [expr {[dict get $figures um2] + $um2}]
  dict incr figures chains
  if {$leaf ne "none"} {
    dict incr figures $leaf
  }
  if {$skew ne ""} {
    set bin [expr {$skew < 0 ? "below_0" : $skew < 10 ? "0_to_10" : $skew < 20 ? "10_to_20" : "over_20"}]
    dict incr figures $bin
    dict set figures skew [expr {[dict get $figures skew] + $skew}]
    dict incr figures timed
  }
  dict set rows $row $figures
}

# ----------------------------------------------------------------------------
# Table rows
# ----------------------------------------------------------------------------
set new [expr {![file exists $table]}]
set out [open $table a]
if {$new} {
  puts $out [join {level stage end launch cells um2 chains same_leaf other_leaf
                   skew_below_0 skew_0_10 skew_10_20 skew_over_20 mean_skew_ps} \t]
}
set total_cells 0
set total_area 0.0
foreach row [lsort [dict keys $rows]] {
  set figures [dict get $rows $row]
  set timed [dict get $figures timed]
  set mean [expr {$timed > 0 ? [dict get $figures skew] / $timed : 0.0}]
  puts $out [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%.1f" $level $stage {*}$row \
    {*}[lmap field {cells um2 chains same other below_0 0_to_10 10_to_20 over_20} {dict get $figures $field}] \
    $mean]
  incr total_cells [dict get $figures cells]
  set total_area [expr {$total_area + [dict get $figures um2]}]
}
close $out
puts [format "hold classes: %s %s, %d hold cells, %.1f um2, %s wires" \
        $level $stage $total_cells $total_area $wires]
