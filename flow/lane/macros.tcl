# ----------------------------------------------------------------------------
# macros.tcl: lane SRAM block
# ----------------------------------------------------------------------------

source flow/common/query.tcl

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]

# ----------------------------------------------------------------------------
# Zip gap between the bank columns
# ----------------------------------------------------------------------------
set scan_flop_area [master_area SDFHx1_ASAP7_75t_R]
set stack_height [expr {2 * $sram_height}]
set read_bits    [expr {$lane_srams * 64}]
set zip_need     [expr {$read_bits * ($scan_flop_area + $zip_cell_area) / ($lane_place_density * $stack_height)}]

set control_pins 0
foreach mterm [$sram_master_db getMTerms] {
  if {[regexp {^(raddr_in|waddr_in|ren_in|wen_in)} [$mterm getName]]} {
    incr control_pins
  }
}
set gap_nets [expr {[dict get $summary::ports wb_even_data] + [dict get $summary::ports wb_odd_data] \
                    + [dict get $summary::ports chk_data] + $lane_srams * $control_pins}]
set tech [[ord::get_db] getTech]
set tracks_per_um [expr {1.0 / [microns [[$tech findLayer M3] getPitch]] + 1.0 / [microns [[$tech findLayer M5] getPitch]]}]
set route_need   [expr {$gap_nets / ($zip_track_share * $tracks_per_um)}]
# The whole datapath, from the read registers to the output register, lies
# between the columns, so that only the chunk output and the control cross
# the passages round the odd column. The gap takes a set share of the width
# that the columns leave, and at least what the read bits need.
set free_width   [expr {$lane_width - 2 * $sram_width}]
set zip_gap      [snap_up [expr {max($zip_need, $route_need, $datapath_share * $free_width)}] $partition_grid]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The even column lies on the outer edge with its pins facing east, the odd
# column faces it from the other side of the zip gap.
# SRAM pins sit on M4 tracks when the block starts on one.
set pin_pitch    [microns [[$tech findLayer M4] getPitch]]
set stack_bottom [expr {$pin_pitch * floor(($lane_height - $stack_height) * (1 - $north_passage) / $pin_pitch)}]
set stack_top    [expr {$stack_bottom + $stack_height}]
set column_x     [list even 0.0 odd [snap_up [expr {$sram_width + $zip_gap}] $site_width]]

set lane_srams_placed {
  u_even_hi even 1 MY
  u_even_lo even 0 MY
  u_odd_hi  odd  1 R0
  u_odd_lo  odd  0 R0
}
# The SRAM is 28 um tall, off the M4 pitch. The upper row moves up to the
# next pitch step past the wide-metal spacing, which keeps its pins on
# tracks and its M4 obstruction clear of the lower row.
set row_step     [snap_up [expr {$sram_height + $sram_row_gap}] $pin_pitch]
foreach {name column row orientation} $lane_srams_placed {
  set inst [find_instance $sram_master *${name}*]
  set x [dict get $column_x $column]
  set y [expr {$stack_bottom + $row * $row_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_halo $inst $sram_halo
}

# ----------------------------------------------------------------------------
# Passages round the odd column
# ----------------------------------------------------------------------------
# Every M2 and M4 wire out of the zip gap passes above or below the odd
# column. Cells packed at its ends used up the tracks there and left the
# global route short, so the global placer keeps clear of those ends. The
# blockages are soft, because taps stand in them and the legalizer may
# still use the room.
set odd_x   [dict get $column_x odd]
set block   [ord::get_db_block]
set x1      [ord::microns_to_dbu [expr {$odd_x - $passage_reach}]]
set x2      [ord::microns_to_dbu [expr {$odd_x + $sram_width + $passage_reach}]]
set stack_end [expr {$stack_bottom + $row_step + $sram_height}]
foreach {low high} [list 0.0 $stack_bottom $stack_end $lane_height] {
  set blockage [odb::dbBlockage_create $block $x1 [ord::microns_to_dbu $low] $x2 [ord::microns_to_dbu $high]]
  $blockage setSoft
}

puts [format "lane macros: zip gap %.3f um (logic %.2f, %d nets %.2f), stack %.2f to %.2f um" \
        $zip_gap $zip_need $gap_nets $route_need $stack_bottom $stack_top]
