# ----------------------------------------------------------------------------
# vsu_lane_1100mhz.toml: sign-off configuration of the lane partition at the
# 1.1 GHz grade, on the same layout, netlists and extraction as vsu_lane.toml
# ----------------------------------------------------------------------------
include = "signoff/vsu_lane_1100mhz.limits.toml"
design = "designs/vsu_lane.json"

[files]
synth = "build/vsu_lane/synth.v"
def   = "build/vsu_lane/final.def"
gds   = "build/vsu_lane/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vsu_lane.sdc"]
vars = { TIMING_MODE = "func", CLOCK_GRADE = "1100mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/vsu_lane.sdc"]
vars = { TIMING_MODE = "shift", CLOCK_GRADE = "1100mhz" }

# ============================================================================
# Port budgets from the top floorplan at 909 ps, as the lane's constraints
# derive them for the 1.1 GHz grade
# ============================================================================

# writeback data from the north ports right above the lane
[[timing.port]]
name     = ["wb_even_data*", "wb_odd_data*"]
modes    = ["func"]
input_ns = [0.0, 0.444]

# writeback valid and index, shared by the four lanes
[[timing.port]]
name     = ["wb_even_valid", "wb_even_idx*", "wb_odd_valid", "wb_odd_idx*"]
modes    = ["func"]
input_ns = [0.0, 0.564]

# command broadcast, reset and lane number from top registers
[[timing.port]]
name     = ["cmd_*", "rst_n", "lane_id*"]
modes    = ["func"]
input_ns = [0.0, 0.48]

# chunks to the top flight registers
[[timing.port]]
name      = ["chk_*"]
modes     = ["func"]
output_ns = [0.0, 0.20]

# scan chain ends, up to 260 um from the top's west edge
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.655]
output_ns = [0.0, 0.655]

# every port during scan shift, behind the top's half-period ports
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

# drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ============================================================================
# Macros
# ============================================================================

# The kit's own model of this SRAM has other ports. Its views are the
# project's (scripts/sram_views.tcl): the kit's typical timing at each corner,
# no power, so that the limits' 1.65 mW is the SRAM's whole power.
[[macro]]
name  = "fakeregfile_64x64"
lib   = { slow = "views/fakeregfile_64x64_ss.lib", typical = "views/fakeregfile_64x64_tt.lib", fast = "views/fakeregfile_64x64_ff.lib" }
model = ["views/fakeregfile_64x64.sv"]

# Instantiated by the top's RTL, which the bench around this lane builds.
[[macro]]
name  = "droop_temp_sensor"
lef   = "views/droop_temp_sensor.lef"
lib   = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "views/droop_temp_sensor.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched by the layout scripts"

# ============================================================================
# Power
# ============================================================================

# The lane is simulated inside the top's bench, so its power comes from the
# top's sustained 8-field workload.
[power]
# The bench runs clk at 1 ns unless told the period.
workload = "test=seg8_workload +period_ns=0.909"
