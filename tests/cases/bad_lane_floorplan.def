# ----------------------------------------------------------------------------
# bad_lane_floorplan.def: lane layout that the floorplan check must reject
# ----------------------------------------------------------------------------
# One SRAM turned on its side, a writeback pin on the south edge, a command
# pin on the north edge, a chain that ends on the wrong port and a flop left
# off the chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 29970 ) ;

COMPONENTS 4 ;
  - u_even_lo.u_macro fakeregfile_64x64 + PLACED ( 1080 1080 ) W ;
  - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 15120 18900 ) N ;
  - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 19980 18900 ) N ;
  - loose_c SDFHx1_ASAP7_75t_R + PLACED ( 24840 18900 ) N ;
END COMPONENTS

PINS 7 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 30198 15012 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 30198 2052 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 30198 2532 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 30198 3012 ) N ;
  - scan_out[1] + NET chain_b_q + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 30198 3492 ) N ;
  - wb_even_data[0] + NET wb_even_data[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10092 42 ) N ;
  - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 20076 29928 ) N ;
END PINS

NETS 8 ;
  - clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) ( loose_c CLK ) ;
  - scan_en ( PIN scan_en ) ( chain_a SE ) ( chain_b SE ) ( loose_c SE ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ;
  - chain_a_q ( chain_a QN ) ( chain_b SI ) ;
  - chain_b_q ( chain_b QN ) ( PIN scan_out[1] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ;
  - wb_even_data[0] ( PIN wb_even_data[0] ) ( chain_a D ) ;
  - cmd_valid ( PIN cmd_valid ) ( chain_b D ) ( loose_c D ) ;
END NETS

END DESIGN
