# ----------------------------------------------------------------------------
# outline.tcl: block outline and partition sizes from synthesis
# ----------------------------------------------------------------------------

namespace eval lane_synth [list source $::env(LANE_SUMMARY)]
namespace eval top_synth  [list source $::env(TOP_SUMMARY)]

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

# Round up to an odd multiple of half the grid, so that a mirrored lane
# keeps its M5 pins on the tracks of the top.
proc snap_odd_half {value grid} {
  set half [expr {$grid / 2.0}]
  return [expr {$grid * ceil(($value - $half) / $grid - 1e-9) + $half}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

check_macros lane $lane_synth::blocks [list $sram_master $lane_srams]
check_macros top  $top_synth::blocks  [list $sram_master $top_srams $sensor_master 1]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Macro areas come from their LEF sizes, the sensor's included.
set lane_content [expr {$lane_synth::cell_area + $lane_synth::scan_growth + $lane_synth::block_area}]
set lane_area    [expr {$lane_content / $lane_utilization}]
set top_content  [expr {$top_synth::cell_area + $top_synth::scan_growth + $top_synth::block_area}]
set top_area     [expr {$top_content / $top_utilization}]
set block_area   [expr {$lane_count * $lane_area + $top_area}]

# ----------------------------------------------------------------------------
# Heights
# ----------------------------------------------------------------------------
set north_strip  [snap_up $north_strip $row_height]
set block_height [expr {sqrt($block_area / $aspect_ratio)}]
set lane_height  [expr {$row_height * round(($block_height - $north_strip) / $row_height)}]
set block_height [expr {$lane_height + $north_strip}]

# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------
set lane_width   [snap_odd_half [expr {$lane_area / $lane_height}] $partition_grid]
set west_strip   [snap_up $west_strip $partition_grid]

set crossing_bits 0
dict for {port bits} $lane_synth::ports {
  if {![string match wb_* $port]} {
    incr crossing_bits $bits
  }
}
set repeater_area [master_area $repeater_master]
set channel_need  [expr {$crossing_bits * $channel_repeaters * $repeater_area \
                         / ($channel_density * $lane_height) + 2 * $lane_halo}]
set channel_width [snap_odd_half $channel_need $partition_grid]
if {$channel_width > $channel_max} {
  error "outline: channel of $channel_width um is over $channel_max um"
}

set block_width  [snap_odd_half [expr {$block_area / $block_height}] $partition_grid]
set centre_width [expr {$block_width - $west_strip - $lane_count * $lane_width - 2 * $channel_width}]

# ----------------------------------------------------------------------------
# Partition positions, west to east
# ----------------------------------------------------------------------------
set lane_x(0)      $west_strip
set lane_x(1)      [expr {$lane_x(0) + $lane_width + $channel_width}]
set centre_x       [expr {$lane_x(1) + $lane_width}]
set lane_x(2)      [expr {$centre_x + $centre_width}]
set lane_x(3)      [expr {$lane_x(2) + $lane_width + $channel_width}]
set lane_orient(0) R0
set lane_orient(1) R0
set lane_orient(2) MY
set lane_orient(3) MY
set top_own_area   [expr {$block_width * $block_height - $lane_count * $lane_width * $lane_height}]

puts [format "outline: lane content %.1f um2, area %.1f um2 at %.0f%%" $lane_content $lane_area [expr {100 * $lane_utilization}]]
puts [format "outline: top content %.1f um2, area %.1f um2 at %.0f%%" $top_content $top_area [expr {100 * $top_utilization}]]
puts [format "outline: block %.3f x %.3f um, lane %.3f x %.3f um" $block_width $block_height $lane_width $lane_height]
puts [format "outline: strips %.3f (west) %.3f (north), channels %.3f um for %d bits, centre %.3f um" \
        $west_strip $north_strip $channel_width $crossing_bits $centre_width]
puts [format "outline: top's own area %.1f um2" $top_own_area]
