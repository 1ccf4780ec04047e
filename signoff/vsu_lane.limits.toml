# Baghlan-VSU lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 17400                  # twice the corrected plan of 8,700 cells a lane, at TEMPS 12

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

# outline of the RTL freeze, 70.200 x 76.680 um at 52% utilization, and 1% for the grid
[[goal]]
figure = "die_area_um2"
max = 5440
