# ----------------------------------------------------------------------------
# flat_short_period.sdc: bad input for the flat timing script
# ----------------------------------------------------------------------------
# The top's constraints with the main clock at half its period. The flat
# timing script must report negative setup slack on this input.
source constraints/vsu_top.sdc
create_clock -name clk -period [expr {$clock_period / 2}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
