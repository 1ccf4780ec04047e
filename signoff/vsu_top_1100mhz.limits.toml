# Baghlan-VSU top level, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # VDDS 2%; VDD and VSS 2% here and 1% in the lanes

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909           # crossings between clk and apb_clk, one clk period

[power]
macro_mw.fakeregfile_64x64 = 1.65  # 1.5 mW at 1.0 GHz, scaled with the clock
macro_mw.droop_temp_sensor = 1.4   # 2 mA at 0.7 V, independent of the clock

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

# APB, asynchronous to clk
[[timing.clock]]
name = ["apb_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# writeback from the vector execution cluster, 400 ps of 1,000 at 1.0 GHz
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

# issue, throttle and the main reset, 550 ps of 1,000 at 1.0 GHz
[[timing.port]]
name = ["iss_*", "throttle", "rst_n"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# store line port to the L1 data cache, 450 ps of 1,000 at 1.0 GHz
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# APB, half its period in every mode
[[timing.port]]
name = ["apb_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan, half the clock period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained throughput, latency and the droop path, from the testbench
[[goal]]
figure = "bench_min_unit_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_seg8_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_unit_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_droop_cycles"
max = 2

# block outline of the 1.0 GHz grade, 404.568 x 80.730 um
[[goal]]
figure = "die_area_um2"
max = 33000
