# Baghlan-VSU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # VDDS 2%; VDD and VSS 2% here and 1% in the lanes

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # crossings between clk and apb_clk

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.droop_temp_sensor = 1.4   # 2 mA at 0.7 V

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

# APB, asynchronous to clk
[[timing.clock]]
name = ["apb_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# writeback from the vector execution cluster
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# issue, throttle and the main reset
[[timing.port]]
name = ["iss_*", "throttle", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# store line port to the L1 data cache
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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

# block outline of the RTL freeze, 404.568 x 80.730 um at 52% in the lanes and 50% in the top, and 1% for the grid
[[goal]]
figure = "die_area_um2"
max = 33000
