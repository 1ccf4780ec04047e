# ----------------------------------------------------------------------------
# after_constraints.tcl: laypnr's repair settings for every stage
# ----------------------------------------------------------------------------

# The top's scan_in and scan_out ports carry half-period budgets that its
# wires to the far lanes cannot meet. Without this, setup repair stops at
# those ends and leaves reachable ones open.
set_opt_config -close_reachable 1

# Sign-off wants a buffer at every port. Setup repair on the top took three
# of them out (wb_even_valid, wb_odd_valid, wb_odd_idx[5]).
set_opt_config -keep_port_buffers 1
