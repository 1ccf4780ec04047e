# ----------------------------------------------------------------------------
# vsu_top.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/vsu_top.limits.toml"
design = "designs/vsu_top.json"

[files]
synth = "build/vsu_top/synth.v"
def   = "build/vsu_top/final.def"
gds   = "build/vsu_top/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vsu_top.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/vsu_top.sdc"]
vars = { TIMING_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================

# The kit's own model of this SRAM has other ports.
[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# Black box with no GDS. The TT and FF views are scaled from SS.
[[macro]]
name  = "droop_temp_sensor"
lef   = "views/droop_temp_sensor.lef"
lib   = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "views/droop_temp_sensor.sv"]

# Hardened lane, simulated here as its RTL
[[macro]]
name = "vsu_lane"
lef  = "build/vsu_lane/vsu_lane.lef"
gds  = "build/vsu_lane/final.gds"
lib  = { slow = "build/vsu_lane/vsu_lane_ss.lib", typical = "build/vsu_lane/vsu_lane_tt.lib", fast = "build/vsu_lane/vsu_lane_ff.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched by the layout scripts"

# ============================================================================
# Crossings between clk and apb_clk
# ============================================================================

# The APB inputs are timed against apb_clk, so they are not listed here.

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_if.temp_request*", "u_sensor_if.ctrl_ack*", "u_sensor_if.throttle*"]
reason = "handshake toggles of the temperature and control words, and the droop flag read as DROOP"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.temp_ack*", "u_apb.ctrl_request*"]
reason = "handshake toggles of the temperature and control words"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_if.temp_hold*", "u_apb.ctrl_hold*"]
reason = "held words, stable while their request toggle is outstanding and taken when its synchronized copy changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_reset*", "u_apb.apb_in_reset*"]
modes  = ["func"]
reason = "reset state of each domain, after which the other domain sends its held word again"

[[crossing]]
scheme = "other"
from   = ["u_reset.core_reset*", "u_apb.apb_in_reset*"]
modes  = ["shift"]
reason = "in shift the second synchronizer stages take their chain inputs, and both resets are held off"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=seg8_workload"

# Feed points, a first assumption for integration: bumps on a 50 um pitch in
# two rows (y = 17.5 and 67.5 um) and nine columns from x = 12.5 um, one net
# for each column. The centre column is VDDS, which has these two bumps
# alone. The M9 straps of each net must pass through its points.
sources.VDD = [
    ["M9",  12.5, 17.5], ["M9",  12.5, 67.5],
    ["M9", 112.5, 17.5], ["M9", 112.5, 67.5],
    ["M9", 262.5, 17.5], ["M9", 262.5, 67.5],
    ["M9", 362.5, 17.5], ["M9", 362.5, 67.5],
]
sources.VSS = [
    ["M9",  62.5, 17.5], ["M9",  62.5, 67.5],
    ["M9", 162.5, 17.5], ["M9", 162.5, 67.5],
    ["M9", 312.5, 17.5], ["M9", 312.5, 67.5],
    ["M9", 412.5, 17.5], ["M9", 412.5, 67.5],
]
sources.VDDS = [
    ["M9", 212.5, 17.5], ["M9", 212.5, 67.5],
]
