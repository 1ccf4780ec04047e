# ----------------------------------------------------------------------------
# after_constraints.tcl: laypnr's repair settings for every stage
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at every port. Setup repair on the top took three
# of them out (wb_even_valid, wb_odd_valid, wb_odd_idx[5]).
set_opt_config -keep_port_buffers 1
