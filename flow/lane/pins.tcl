# ----------------------------------------------------------------------------
# pins.tcl: lane pin placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Writeback on the north edge, data above the bank it writes
# ----------------------------------------------------------------------------
# Valid and index go to every lane from the centre of the top, so they take
# the inner end of the edge.
set north_layer [lindex $lane_pin_layers 1]
set east_layer  [lindex $lane_pin_layers 0]
set pin_step    [expr {3 * $m5_pitch}]

set even_pins    [port_bits {wb_even_data*}]
set odd_pins     [port_bits {wb_odd_data*}]
set control_pins [port_bits {wb_even_valid wb_even_idx* wb_odd_valid wb_odd_idx*}]
set even_span    [expr {[llength $even_pins] * $pin_step}]
set odd_span     [expr {[llength $odd_pins] * $pin_step}]
spread_pins $even_pins north $north_layer 0.0 $even_span
spread_pins $odd_pins  north $north_layer $even_span [expr {$even_span + $odd_span}]
spread_pins $control_pins north $north_layer \
            [expr {$lane_width - [llength $control_pins] * $pin_step}] $lane_width

# ----------------------------------------------------------------------------
# Command, chunk, control and scan on the inner edge
# ----------------------------------------------------------------------------
proc band_pins {patterns band} {
  global east_layer lane_height
  lassign $band low high
  spread_pins [port_bits $patterns] east $east_layer [expr {$low * $lane_height}] [expr {$high * $lane_height}]
}

band_pins {cmd_valid cmd_nf* cmd_eew* cmd_vl* cmd_fields* cmd_mask*}       $command_band
band_pins {chk_valid chk_read_done chk_be* chk_data*}                       $chunk_band
band_pins {rst_n clk lane_id*}                                              $control_band
band_pins {scan_en scan_in* scan_out*}                                      $scan_band
