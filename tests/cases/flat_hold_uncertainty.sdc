# ----------------------------------------------------------------------------
# flat_hold_uncertainty.sdc: bad hold input for the flat timing script
# ----------------------------------------------------------------------------
# The top's constraints with a hold uncertainty of 100 ps, past the worst
# hold slack of both levels. The flat timing script must report negative
# hold slack on this input.
source constraints/vsu_top.sdc
set_clock_uncertainty -hold 100 [all_clocks]
