# ----------------------------------------------------------------------------
# vsu_top_1100mhz.toml: sign-off configuration of the top level at the
# 1.1 GHz grade, on the same layout, netlists and extraction as vsu_top.toml
# ----------------------------------------------------------------------------
include = "signoff/vsu_top_1100mhz.limits.toml"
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
vars = { TIMING_MODE = "func", CLOCK_GRADE = "1100mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/vsu_top.sdc"]
vars = { TIMING_MODE = "shift", CLOCK_GRADE = "1100mhz" }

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

# The layout stitches top segments ahead of the lane chains, so each lane's
# scan_in pin takes a segment's last flop in place of the port. With
# scan_en at 0 a lane never reads scan_in, so the pins are held at 0 on
# both sides; the segments are checked by the scan shift simulation.
[[inserted]]
hold   = { scan_en = 0, "vsu_lane/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched by the layout scripts, and the lanes' scan inputs are rewired to the top segments"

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
names  = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[8]", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL has fields in bits 0 and 7 to 4 and DROOP takes a write in bit 1 only; unused bits ignore writes (interface, register map)"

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
scheme = "synchroniser"
from   = ["u_sensor_if.droop_sticky*", "u_sensor_if.clear_ack*"]
reason = "DROOP.STICKY, a level read through a synchronizer and hidden while a clear is in flight, and the acknowledge toggle of its clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.clear_request*"]
reason = "request toggle of a DROOP.STICKY clear"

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
# The bench runs clk at 1 ns unless told the period.
workload = "test=seg8_workload +period_ns=0.909"

# Feed points, an assumption for integration stated in the specification:
# a bump array on a 25 um pitch, columns from x = 12.5 um and rows at
# y = 15, 40 and 65 um, VDD and VSS in a checkerboard. The column at
# x = 187.5 um, beside the sensor's pin edge, has VDDS in its two lower
# rows, which are VDDS's only bumps. Each bump lands on the three M9 straps
# of its net under its column, and is given as five points on them.
sources.VDD = [
    ["M9", 3.0, 10.0], ["M9", 3.0, 20.0], ["M9", 18.2, 10.0], ["M9", 18.2, 20.0], ["M9", 10.6, 15.0],
    ["M9", 3.0, 60.0], ["M9", 3.0, 70.0], ["M9", 18.2, 60.0], ["M9", 18.2, 70.0], ["M9", 10.6, 65.0],
    ["M9", 28.0, 35.0], ["M9", 28.0, 45.0], ["M9", 43.2, 35.0], ["M9", 43.2, 45.0], ["M9", 35.6, 40.0],
    ["M9", 53.0, 10.0], ["M9", 53.0, 20.0], ["M9", 68.2, 10.0], ["M9", 68.2, 20.0], ["M9", 60.6, 15.0],
    ["M9", 53.0, 60.0], ["M9", 53.0, 70.0], ["M9", 68.2, 60.0], ["M9", 68.2, 70.0], ["M9", 60.6, 65.0],
    ["M9", 78.0, 35.0], ["M9", 78.0, 45.0], ["M9", 93.2, 35.0], ["M9", 93.2, 45.0], ["M9", 85.6, 40.0],
    ["M9", 103.0, 10.0], ["M9", 103.0, 20.0], ["M9", 118.2, 10.0], ["M9", 118.2, 20.0], ["M9", 110.6, 15.0],
    ["M9", 103.0, 60.0], ["M9", 103.0, 70.0], ["M9", 118.2, 60.0], ["M9", 118.2, 70.0], ["M9", 110.6, 65.0],
    ["M9", 128.0, 35.0], ["M9", 128.0, 45.0], ["M9", 143.2, 35.0], ["M9", 143.2, 45.0], ["M9", 135.6, 40.0],
    ["M9", 153.0, 10.0], ["M9", 153.0, 20.0], ["M9", 168.2, 10.0], ["M9", 168.2, 20.0], ["M9", 160.6, 15.0],
    ["M9", 153.0, 60.0], ["M9", 153.0, 70.0], ["M9", 168.2, 60.0], ["M9", 168.2, 70.0], ["M9", 160.6, 65.0],
    ["M9", 203.0, 10.0], ["M9", 203.0, 20.0], ["M9", 218.2, 10.0], ["M9", 218.2, 20.0], ["M9", 210.6, 15.0],
    ["M9", 203.0, 60.0], ["M9", 203.0, 70.0], ["M9", 218.2, 60.0], ["M9", 218.2, 70.0], ["M9", 210.6, 65.0],
    ["M9", 228.0, 35.0], ["M9", 228.0, 45.0], ["M9", 243.2, 35.0], ["M9", 243.2, 45.0], ["M9", 235.6, 40.0],
    ["M9", 253.0, 10.0], ["M9", 253.0, 20.0], ["M9", 268.2, 10.0], ["M9", 268.2, 20.0], ["M9", 260.6, 15.0],
    ["M9", 253.0, 60.0], ["M9", 253.0, 70.0], ["M9", 268.2, 60.0], ["M9", 268.2, 70.0], ["M9", 260.6, 65.0],
    ["M9", 278.0, 35.0], ["M9", 278.0, 45.0], ["M9", 293.2, 35.0], ["M9", 293.2, 45.0], ["M9", 285.6, 40.0],
    ["M9", 303.0, 10.0], ["M9", 303.0, 20.0], ["M9", 318.2, 10.0], ["M9", 318.2, 20.0], ["M9", 310.6, 15.0],
    ["M9", 303.0, 60.0], ["M9", 303.0, 70.0], ["M9", 318.2, 60.0], ["M9", 318.2, 70.0], ["M9", 310.6, 65.0],
    ["M9", 328.0, 35.0], ["M9", 328.0, 45.0], ["M9", 343.2, 35.0], ["M9", 343.2, 45.0], ["M9", 335.6, 40.0],
    ["M9", 353.0, 10.0], ["M9", 353.0, 20.0], ["M9", 368.2, 10.0], ["M9", 368.2, 20.0], ["M9", 360.6, 15.0],
    ["M9", 353.0, 60.0], ["M9", 353.0, 70.0], ["M9", 368.2, 60.0], ["M9", 368.2, 70.0], ["M9", 360.6, 65.0],
    ["M9", 378.0, 35.0], ["M9", 378.0, 45.0], ["M9", 393.2, 35.0], ["M9", 393.2, 45.0], ["M9", 385.6, 40.0],
]
sources.VSS = [
    ["M9", 6.8, 35.0], ["M9", 6.8, 45.0], ["M9", 22.0, 35.0], ["M9", 22.0, 45.0], ["M9", 14.4, 40.0],
    ["M9", 31.8, 10.0], ["M9", 31.8, 20.0], ["M9", 47.0, 10.0], ["M9", 47.0, 20.0], ["M9", 39.4, 15.0],
    ["M9", 31.8, 60.0], ["M9", 31.8, 70.0], ["M9", 47.0, 60.0], ["M9", 47.0, 70.0], ["M9", 39.4, 65.0],
    ["M9", 56.8, 35.0], ["M9", 56.8, 45.0], ["M9", 72.0, 35.0], ["M9", 72.0, 45.0], ["M9", 64.4, 40.0],
    ["M9", 81.8, 10.0], ["M9", 81.8, 20.0], ["M9", 97.0, 10.0], ["M9", 97.0, 20.0], ["M9", 89.4, 15.0],
    ["M9", 81.8, 60.0], ["M9", 81.8, 70.0], ["M9", 97.0, 60.0], ["M9", 97.0, 70.0], ["M9", 89.4, 65.0],
    ["M9", 106.8, 35.0], ["M9", 106.8, 45.0], ["M9", 122.0, 35.0], ["M9", 122.0, 45.0], ["M9", 114.4, 40.0],
    ["M9", 131.8, 10.0], ["M9", 131.8, 20.0], ["M9", 147.0, 10.0], ["M9", 147.0, 20.0], ["M9", 139.4, 15.0],
    ["M9", 131.8, 60.0], ["M9", 131.8, 70.0], ["M9", 147.0, 60.0], ["M9", 147.0, 70.0], ["M9", 139.4, 65.0],
    ["M9", 156.8, 35.0], ["M9", 156.8, 45.0], ["M9", 172.0, 35.0], ["M9", 172.0, 45.0], ["M9", 164.4, 40.0],
    ["M9", 181.8, 60.0], ["M9", 181.8, 70.0], ["M9", 197.0, 60.0], ["M9", 197.0, 70.0], ["M9", 189.4, 65.0],
    ["M9", 206.8, 35.0], ["M9", 206.8, 45.0], ["M9", 222.0, 35.0], ["M9", 222.0, 45.0], ["M9", 214.4, 40.0],
    ["M9", 231.8, 10.0], ["M9", 231.8, 20.0], ["M9", 247.0, 10.0], ["M9", 247.0, 20.0], ["M9", 239.4, 15.0],
    ["M9", 231.8, 60.0], ["M9", 231.8, 70.0], ["M9", 247.0, 60.0], ["M9", 247.0, 70.0], ["M9", 239.4, 65.0],
    ["M9", 256.8, 35.0], ["M9", 256.8, 45.0], ["M9", 272.0, 35.0], ["M9", 272.0, 45.0], ["M9", 264.4, 40.0],
    ["M9", 281.8, 10.0], ["M9", 281.8, 20.0], ["M9", 297.0, 10.0], ["M9", 297.0, 20.0], ["M9", 289.4, 15.0],
    ["M9", 281.8, 60.0], ["M9", 281.8, 70.0], ["M9", 297.0, 60.0], ["M9", 297.0, 70.0], ["M9", 289.4, 65.0],
    ["M9", 306.8, 35.0], ["M9", 306.8, 45.0], ["M9", 322.0, 35.0], ["M9", 322.0, 45.0], ["M9", 314.4, 40.0],
    ["M9", 331.8, 10.0], ["M9", 331.8, 20.0], ["M9", 347.0, 10.0], ["M9", 347.0, 20.0], ["M9", 339.4, 15.0],
    ["M9", 331.8, 60.0], ["M9", 331.8, 70.0], ["M9", 347.0, 60.0], ["M9", 347.0, 70.0], ["M9", 339.4, 65.0],
    ["M9", 356.8, 35.0], ["M9", 356.8, 45.0], ["M9", 372.0, 35.0], ["M9", 372.0, 45.0], ["M9", 364.4, 40.0],
    ["M9", 381.8, 10.0], ["M9", 381.8, 20.0], ["M9", 397.0, 10.0], ["M9", 397.0, 20.0], ["M9", 389.4, 15.0],
    ["M9", 381.8, 60.0], ["M9", 381.8, 70.0], ["M9", 397.0, 60.0], ["M9", 397.0, 70.0], ["M9", 389.4, 65.0],
]
sources.VDDS = [
    ["M9", 178.0, 10.0], ["M9", 178.0, 20.0], ["M9", 193.2, 10.0], ["M9", 193.2, 20.0], ["M9", 185.6, 15.0],
    ["M9", 178.0, 35.0], ["M9", 178.0, 45.0], ["M9", 193.2, 35.0], ["M9", 193.2, 45.0], ["M9", 185.6, 40.0],
]
