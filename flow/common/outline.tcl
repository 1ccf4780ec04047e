# ----------------------------------------------------------------------------
# outline.tcl: block outline and partitions from the settings
# ----------------------------------------------------------------------------

proc check_macros {level blocks expected} {
  foreach {master count} $expected {
    if {![dict exists $blocks $master] || [dict get $blocks $master] != $count} {
      error "outline: $level synthesis holds [dict get [dict merge [list $master 0] $blocks] $master] of $master, not $count"
    }
  }
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no LEF for $name"
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# Whether value - offset is a whole number of steps
proc on_grid {value step {offset 0.0}} {
  set steps [expr {($value - $offset) / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc same_length {left right} {
  return [expr {abs($left - $right) < 1e-6}]
}

# ----------------------------------------------------------------------------
# Grid rules of the frozen outline
# ----------------------------------------------------------------------------
# A mirrored lane keeps its M5 pins on the top's tracks only when its width
# is an odd multiple of half the partition grid and its origin lies on the
# grid.
set half_grid [expr {$partition_grid / 2.0}]
set faults {}
foreach name {lane_height block_height north_strip} {
  if {![on_grid [set $name] $row_height]} {
    lappend faults "$name [set $name] is off the $row_height um rows"
  }
}
foreach name {lane_width channel_width block_width} {
  if {![on_grid [set $name] $partition_grid $half_grid]} {
    lappend faults "$name [set $name] is no odd multiple of $half_grid um"
  }
}
if {![on_grid $west_strip $partition_grid]} {
  lappend faults "west_strip $west_strip is off the $partition_grid um grid"
}
if {![same_length $block_height [expr {$lane_height + $north_strip}]]} {
  lappend faults "block_height $block_height is not the lane height and north strip"
}
if {$channel_width > $channel_max} {
  lappend faults "channel_width $channel_width is over $channel_max um"
}
if {[llength $lane_partitions] != 4 * $lane_count} {
  lappend faults "lane_partitions lists [expr {[llength $lane_partitions] / 4}] lanes, not $lane_count"
}

set index 0
foreach {name x y orientation} $lane_partitions {
  if {$name ne "u_lane$index"} {
    lappend faults "lane $index is $name, not u_lane$index"
  }
  set lane_x($index)      $x
  set lane_y($index)      $y
  set lane_orient($index) $orientation
  if {![on_grid $x $partition_grid] || ![same_length $y 0.0]} {
    lappend faults "$name at ($x, $y) is off the $partition_grid um grid or off the south edge"
  }
  set expected [expr {$index < $lane_count / 2 ? "R0" : "MY"}]
  if {$orientation ne $expected} {
    lappend faults "$name is $orientation, not $expected"
  }
  incr index
}

# West to east: strip, two lanes with a channel, centre, two lanes with a
# channel, flush with the east edge
if {[llength $faults] == 0} {
  set centre_x     [expr {$lane_x(1) + $lane_width}]
  set centre_width [expr {$lane_x(2) - $centre_x}]
  set edges [list \
    u_lane0 $lane_x(0) $west_strip \
    u_lane1 $lane_x(1) [expr {$lane_x(0) + $lane_width + $channel_width}] \
    u_lane3 $lane_x(3) [expr {$lane_x(2) + $lane_width + $channel_width}] \
    east    [expr {$lane_x(3) + $lane_width}] $block_width]
  foreach {name value expected} $edges {
    if {![same_length $value $expected]} {
      lappend faults "$name edge at $value um, not $expected um"
    }
  }
}
if {[llength $faults] > 0} {
  error "outline: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Content of this level
# ----------------------------------------------------------------------------
# Macro areas come from their LEF sizes, the sensor's included.
namespace eval summary [list source $::env(FLOW_SUMMARY)]
if {$level eq "vsu_lane"} {
  check_macros lane $summary::blocks [list $sram_master $lane_srams]
  set own_area [expr {$lane_width * $lane_height}]
  set target   $lane_utilization
} else {
  check_macros top $summary::blocks [list $sram_master $top_srams $sensor_master 1]
  set own_area [expr {$block_width * $block_height - $lane_count * $lane_width * $lane_height}]
  set target   $top_utilization
}
set content [expr {$summary::cell_area + $summary::scan_growth + $summary::block_area}]

puts [format "outline: block %.3f x %.3f um, lane %.3f x %.3f um" $block_width $block_height $lane_width $lane_height]
puts [format "outline: strips %.3f (west) %.3f (north), channels %.3f um, centre %.3f um" \
        $west_strip $north_strip $channel_width $centre_width]
puts [format "outline: %s content %.1f um2 in %.1f um2, %.1f%% (target %.0f%%)" \
        $level $content $own_area [expr {100 * $content / $own_area}] [expr {100 * $target}]]
