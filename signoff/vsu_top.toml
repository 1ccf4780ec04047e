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
# Ports that the register map and the descriptor leave unused
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]",
          "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]",
          "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]",
          "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
          "apb_prdata[30]"]
reason = "no register has a field in bits 30 to 10, and unused bits read 0 (interface, register map)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, and address bits 1 and 0 are ignored (interface, APB port)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[8]", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, CTRL, has fields in bits 0 and 7 to 4; unused bits ignore writes (interface, register map)"

[[allow]]
what   = "unread_input"
names  = ["iss_desc[59]", "iss_desc[60]", "iss_desc[61]", "iss_desc[62]", "iss_desc[63]",
          "iss_desc[120]", "iss_desc[121]", "iss_desc[122]", "iss_desc[123]", "iss_desc[124]",
          "iss_desc[125]", "iss_desc[126]", "iss_desc[127]"]
reason = "reserved descriptor bits 63 to 59 and 127 to 120, which the block ignores (interface, issue descriptor)"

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
from   = ["u_sensor_if.ctrl_stale*", "u_apb.apb_in_reset*"]
modes  = ["func"]
reason = "reset state of each domain: the core side's stale flag, a level set by its reset and cleared when a fresh control word arrives, and the APB side's reset state, after which the other domain sends its held word again"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=seg8_workload"

# Feed points, an assumption for integration stated in the specification:
# bump columns 25 um apart from x = 12.5 um, VDD and VSS alternating, so
# each net has a column every 50 um, with bumps in two rows (y = 17.5 and
# 67.5 um). The column at x = 187.5 um, beside the sensor's pin edge, is
# VDDS, which has these two bumps alone. Each bump is a pad over three M9
# straps of its net, given as five points on them.
sources.VDD = [
    ["M9", 12.5, 17.5], ["M9", 8.7, 11.5], ["M9", 16.3, 11.5], ["M9", 8.7, 23.5], ["M9", 16.3, 23.5],
    ["M9", 12.5, 67.5], ["M9", 8.7, 61.5], ["M9", 16.3, 61.5], ["M9", 8.7, 73.5], ["M9", 16.3, 73.5],
    ["M9", 62.5, 17.5], ["M9", 58.7, 11.5], ["M9", 66.3, 11.5], ["M9", 58.7, 23.5], ["M9", 66.3, 23.5],
    ["M9", 62.5, 67.5], ["M9", 58.7, 61.5], ["M9", 66.3, 61.5], ["M9", 58.7, 73.5], ["M9", 66.3, 73.5],
    ["M9", 112.5, 17.5], ["M9", 108.7, 11.5], ["M9", 116.3, 11.5], ["M9", 108.7, 23.5], ["M9", 116.3, 23.5],
    ["M9", 112.5, 67.5], ["M9", 108.7, 61.5], ["M9", 116.3, 61.5], ["M9", 108.7, 73.5], ["M9", 116.3, 73.5],
    ["M9", 162.5, 17.5], ["M9", 158.7, 11.5], ["M9", 166.3, 11.5], ["M9", 158.7, 23.5], ["M9", 166.3, 23.5],
    ["M9", 162.5, 67.5], ["M9", 158.7, 61.5], ["M9", 166.3, 61.5], ["M9", 158.7, 73.5], ["M9", 166.3, 73.5],
    ["M9", 212.5, 17.5], ["M9", 208.7, 11.5], ["M9", 216.3, 11.5], ["M9", 208.7, 23.5], ["M9", 216.3, 23.5],
    ["M9", 212.5, 67.5], ["M9", 208.7, 61.5], ["M9", 216.3, 61.5], ["M9", 208.7, 73.5], ["M9", 216.3, 73.5],
    ["M9", 262.5, 17.5], ["M9", 258.7, 11.5], ["M9", 266.3, 11.5], ["M9", 258.7, 23.5], ["M9", 266.3, 23.5],
    ["M9", 262.5, 67.5], ["M9", 258.7, 61.5], ["M9", 266.3, 61.5], ["M9", 258.7, 73.5], ["M9", 266.3, 73.5],
    ["M9", 312.5, 17.5], ["M9", 308.7, 11.5], ["M9", 316.3, 11.5], ["M9", 308.7, 23.5], ["M9", 316.3, 23.5],
    ["M9", 312.5, 67.5], ["M9", 308.7, 61.5], ["M9", 316.3, 61.5], ["M9", 308.7, 73.5], ["M9", 316.3, 73.5],
    ["M9", 362.5, 17.5], ["M9", 358.7, 11.5], ["M9", 366.3, 11.5], ["M9", 358.7, 23.5], ["M9", 366.3, 23.5],
    ["M9", 362.5, 67.5], ["M9", 358.7, 61.5], ["M9", 366.3, 61.5], ["M9", 358.7, 73.5], ["M9", 366.3, 73.5],
]
sources.VSS = [
    ["M9", 37.5, 17.5], ["M9", 33.7, 11.5], ["M9", 41.3, 11.5], ["M9", 33.7, 23.5], ["M9", 41.3, 23.5],
    ["M9", 37.5, 67.5], ["M9", 33.7, 61.5], ["M9", 41.3, 61.5], ["M9", 33.7, 73.5], ["M9", 41.3, 73.5],
    ["M9", 87.5, 17.5], ["M9", 83.7, 11.5], ["M9", 91.3, 11.5], ["M9", 83.7, 23.5], ["M9", 91.3, 23.5],
    ["M9", 87.5, 67.5], ["M9", 83.7, 61.5], ["M9", 91.3, 61.5], ["M9", 83.7, 73.5], ["M9", 91.3, 73.5],
    ["M9", 137.5, 17.5], ["M9", 133.7, 11.5], ["M9", 141.3, 11.5], ["M9", 133.7, 23.5], ["M9", 141.3, 23.5],
    ["M9", 137.5, 67.5], ["M9", 133.7, 61.5], ["M9", 141.3, 61.5], ["M9", 133.7, 73.5], ["M9", 141.3, 73.5],
    ["M9", 237.5, 17.5], ["M9", 233.7, 11.5], ["M9", 241.3, 11.5], ["M9", 233.7, 23.5], ["M9", 241.3, 23.5],
    ["M9", 237.5, 67.5], ["M9", 233.7, 61.5], ["M9", 241.3, 61.5], ["M9", 233.7, 73.5], ["M9", 241.3, 73.5],
    ["M9", 287.5, 17.5], ["M9", 283.7, 11.5], ["M9", 291.3, 11.5], ["M9", 283.7, 23.5], ["M9", 291.3, 23.5],
    ["M9", 287.5, 67.5], ["M9", 283.7, 61.5], ["M9", 291.3, 61.5], ["M9", 283.7, 73.5], ["M9", 291.3, 73.5],
    ["M9", 337.5, 17.5], ["M9", 333.7, 11.5], ["M9", 341.3, 11.5], ["M9", 333.7, 23.5], ["M9", 341.3, 23.5],
    ["M9", 337.5, 67.5], ["M9", 333.7, 61.5], ["M9", 341.3, 61.5], ["M9", 333.7, 73.5], ["M9", 341.3, 73.5],
    ["M9", 387.5, 17.5], ["M9", 383.7, 11.5], ["M9", 391.3, 11.5], ["M9", 383.7, 23.5], ["M9", 391.3, 23.5],
    ["M9", 387.5, 67.5], ["M9", 383.7, 61.5], ["M9", 391.3, 61.5], ["M9", 383.7, 73.5], ["M9", 391.3, 73.5],
]
sources.VDDS = [
    ["M9", 187.5, 17.5], ["M9", 183.7, 11.5], ["M9", 191.3, 11.5], ["M9", 183.7, 23.5], ["M9", 191.3, 23.5],
    ["M9", 187.5, 67.5], ["M9", 183.7, 61.5], ["M9", 191.3, 61.5], ["M9", 183.7, 73.5], ["M9", 191.3, 73.5],
]
