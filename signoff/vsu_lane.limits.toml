# Baghlan-VSU lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000 cells of one lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% on VDD and VSS

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
