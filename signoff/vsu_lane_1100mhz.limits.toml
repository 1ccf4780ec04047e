# Baghlan-VSU lane partition, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 17400                  # twice the corrected plan of 8,700 cells a lane, at TEMPS 12

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% on VDD and VSS

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.65   # 1.5 mW at 1.0 GHz, scaled with the clock

# main clock, 1.1 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 1.0 GHz grade, 70.200 x 76.680 um
[[goal]]
figure = "die_area_um2"
max = 5440
