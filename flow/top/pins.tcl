# ----------------------------------------------------------------------------
# pins.tcl: top pin placement
# ----------------------------------------------------------------------------

set vertical_layer   [lindex $top_pin_layers 1]
set horizontal_layer [lindex $top_pin_layers 0]
set die_top          [microns [[[ord::get_db_block] getDieArea] yMax]]

# ----------------------------------------------------------------------------
# Writeback data straight above the lane pins that take it
# ----------------------------------------------------------------------------
set slice_bits 128
for {set index 0} {$index < $lane_count} {incr index} {
  set lane [find_instance vsu_lane *u_lane$index]
  foreach bus {wb_even_data wb_odd_data} {
    for {set bit 0} {$bit < $slice_bits} {incr bit} {
      set pins [[$lane findITerm "$bus\[$bit\]"] getBBox]
      set x [microns [expr {([$pins xMin] + [$pins xMax]) / 2}]]
      place_pin -pin_name "$bus\[[expr {$index * $slice_bits + $bit}]\]" -layer $vertical_layer \
                -location [list $x $die_top] -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------------
# Issue, throttle, clock, reset and writeback control at the centre
# ----------------------------------------------------------------------------
# Writeback valid and index reach all four lanes, so they take the middle
# of the span, between the descriptor and the mask.
lassign $issue_span low high
spread_pins [port_bits {iss_valid iss_desc* clk rst_n wb_even_valid wb_even_idx* wb_odd_valid wb_odd_idx*
                        throttle iss_ready iss_read_done iss_mask*}] \
            north $vertical_layer [expr {$centre_x + $low * $centre_width}] [expr {$centre_x + $high * $centre_width}]

# ----------------------------------------------------------------------------
# Store line port at the centre of the south edge
# ----------------------------------------------------------------------------
lassign $store_span low high
spread_pins [port_bits {st_valid st_credit st_addr* st_be* st_data*}] \
            south $vertical_layer [expr {$centre_x + $low * $centre_width}] [expr {$centre_x + $high * $centre_width}]

# ----------------------------------------------------------------------------
# APB above scan on the west edge
# ----------------------------------------------------------------------------
spread_pins [port_bits {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                        apb_prdata* apb_pready apb_pslverr}] \
            west $horizontal_layer [expr {0.45 * $block_height}] [expr {0.95 * $block_height}]
spread_pins [port_bits {scan_en scan_in* scan_out*}] \
            west $horizontal_layer [expr {0.05 * $block_height}] [expr {0.40 * $block_height}]
