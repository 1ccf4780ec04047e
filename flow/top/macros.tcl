# ----------------------------------------------------------------------------
# macros.tcl: lanes, queue SRAMs, sensor and its keep-out
# ----------------------------------------------------------------------------

source flow/common/query.tcl

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-9)}]
}

# ----------------------------------------------------------------------------
# Lanes, full height below the north strip
# ----------------------------------------------------------------------------
set lane_master [[ord::get_db] findMaster vsu_lane]
set abstract_width  [microns [$lane_master getWidth]]
set abstract_height [microns [$lane_master getHeight]]
if {abs($abstract_width - $lane_width) > 0.001 || abs($abstract_height - $lane_height) > 0.001} {
  error [format "top macros: lane abstract is %.3f x %.3f um, the outline asks for %.3f x %.3f um" \
           $abstract_width $abstract_height $lane_width $lane_height]
}
for {set index 0} {$index < $lane_count} {incr index} {
  set inst [find_instance vsu_lane *u_lane$index]
  place_macro -macro_name [$inst getName] -location [list $lane_x($index) $lane_y($index)] \
              -orientation $lane_orient($index) -exact
  $inst setPlacementStatus FIRM
  set_halo $inst $lane_halo
}

# The strip above each lane holds the buffers of the north ports over it.
# Its rails are fed from the channels alone, so registers that the placer
# pulled there, with their clock buffer, dropped VDD by 2.1% at the strip's
# far end. The global placer keeps clear of it, and buffers may still be
# legalized into it.
set block [ord::get_db_block]
for {set index 0} {$index < $lane_count} {incr index} {
  set blockage [odb::dbBlockage_create $block \
                  [ord::microns_to_dbu $lane_x($index)] [ord::microns_to_dbu $lane_height] \
                  [ord::microns_to_dbu [expr {$lane_x($index) + $lane_width}]] \
                  [ord::microns_to_dbu $block_height]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Queue SRAMs in columns on both sides of the crossbar
# ----------------------------------------------------------------------------
# Columns face the crossbar. The outer column keeps the inner edge of its
# lane clear for the via stacks of the lane pins.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]
set lane_pin_room [expr {$partition_grid * 8}]
set stack_top   [snap_down [expr {$lane_height - $sram_halo}] $m5_pitch]
set column_step [expr {$sram_width + $sram_column_gap}]
set columns     [llength $west_srams]

set west_outer [expr {$centre_x + $lane_pin_room}]
set east_outer [expr {$centre_x + $centre_width - $lane_pin_room - $sram_width}]
foreach {side outer direction orientation} [list west $west_outer 1 MY east $east_outer -1 R0] {
  set column_list [expr {$side eq "west" ? $west_srams : $east_srams}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [snap_down [expr {$outer + $direction * ($columns - 1 - $column) * $column_step}] $site_width]
    set y $stack_top
    foreach name [lindex $column_list $column] {
      set y [snap_down [expr {$y - $sram_height - $sram_row_gap}] $m5_pitch]
      set inst [find_instance $sram_master *$name*]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      set_halo $inst $sram_halo
    }
  }
}
set crossbar_left  [expr {$west_outer + $columns * $column_step}]
set crossbar_right [expr {$east_outer + $sram_width - $columns * $column_step}]

# ----------------------------------------------------------------------------
# Sensor above the rotator band, near the block centre
# ----------------------------------------------------------------------------
set sensor [find_instance $sensor_master *$sensor_name]
set sensor_width  [microns [[$sensor getMaster] getWidth]]
set sensor_height [microns [[$sensor getMaster] getHeight]]
set sensor_x [snap_down [expr {$block_width / 2.0 - $sensor_width / 2.0}] $site_width]
set sensor_y [snap_down [expr {$block_height / 2.0 - $sensor_drop - $sensor_height / 2.0}] $m5_pitch]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] \
            -orientation $sensor_orientation -exact
$sensor setPlacementStatus FIRM

# Routing blockage on M1 to M5 over the sensor and its keep-out. The strip
# at the pin edge stays open: the pins and the sensor's own open edge. Its
# north and south edges are moved out to the middle of a row, because an
# edge near a row boundary trims the rails there and leaves taps beyond it
# without supply. The keep-out then covers every row that the blockage cuts.
set pin_edge_open [expr {$sensor_halo + 0.54}]
set block [ord::get_db_block]
set x1 [expr {$sensor_x - $sensor_halo}]
set y1 [expr {$row_height * (floor(($sensor_y - $sensor_halo) / $row_height - 0.5) + 0.5)}]
set x2 [expr {$sensor_x + $sensor_width + $sensor_halo}]
set y2 [expr {$row_height * (ceil(($sensor_y + $sensor_height + $sensor_halo) / $row_height - 0.5) + 0.5)}]
set halo_south [expr {$sensor_y - ($y1 - $row_height / 2.0)}]
set halo_north [expr {($y2 + $row_height / 2.0) - ($sensor_y + $sensor_height)}]
odb::dbBox_create $sensor [ord::microns_to_dbu $sensor_halo] [ord::microns_to_dbu $halo_south] \
                          [ord::microns_to_dbu $sensor_halo] [ord::microns_to_dbu $halo_north]
if {$sensor_orientation eq "R0"} {
  set x1 [expr {$x1 + $pin_edge_open}]
} else {
  set x2 [expr {$x2 - $pin_edge_open}]
}
foreach layer $sensor_blocked {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

puts [format "top macros: crossbar %.2f to %.2f um, sensor at %.2f %.2f um" \
        $crossbar_left $crossbar_right $sensor_x $sensor_y]
