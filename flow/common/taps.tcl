# ----------------------------------------------------------------------------
# taps.tcl: well taps and row ends
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x 0 \
        -halo_width_y 0
