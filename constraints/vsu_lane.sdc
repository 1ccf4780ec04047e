# ----------------------------------------------------------------------------
# vsu_lane.sdc: vsu_lane timing constraints, func and shift modes
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# Sign-off sets TIMING_MODE to func or shift. The implementation flow leaves
# it unset, so scan_en stays free and the shift paths get hold repair too.
if {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
} else {
    set timing_mode flow
}

# Timing views are written with PORT_DRIVERS=0, because a clock port driver
# would be counted into every arc of the view.
if {[info exists ::env(PORT_DRIVERS)]} {
    set port_drivers $::env(PORT_DRIVERS)
} else {
    set port_drivers 1
}

# ============================================================================
# Clock
# ============================================================================

# Speed grade: 1000mhz by default, 1100mhz where sign-off's mode or the
# implementation flow sets CLOCK_GRADE. One layout serves both grades; it is
# built against the faster one (specification, section 15).
if {[info exists ::env(CLOCK_GRADE)]} {
    set clock_grade $::env(CLOCK_GRADE)
} else {
    set clock_grade 1000mhz
}
switch -- $clock_grade {
    1000mhz { set main_period 1000 }
    1100mhz { set main_period 909 }
    default { error "vsu_lane.sdc: unknown CLOCK_GRADE $clock_grade" }
}

if {$timing_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period $main_period
}

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ============================================================================
# Modes
# ============================================================================

if {$timing_mode eq "func"} {
    # Scan enable held low, so only functional paths are timed
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # Scan enable held high, so only the chains are timed
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Loads, drivers and derates
# ============================================================================

set_load 10 [all_outputs]

if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM's views carry the kit's typical timing at every corner, so it
# takes 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Port budgets
# ============================================================================

# Derived from the top floorplan at SS, against the mean clock arrival:
#
#   repeated wire on M5 to M7           60 ps per 100 um
#   top register clock-to-output        80 ps
#   top port buffer (BUFx4)             35 ps
#   fanout to the four lanes            25 ps
#   top register setup                  25 ps
#
#   wb_*_data    400 top budget + 35 buffer + 10 um wire (6)      ->  450
#   wb_*_valid,  400 top budget + 35 buffer + 130 um wire (78)
#   wb_*_idx       + 25 fanout                                    ->  550
#   cmd_*,       80 clock-to-output + 25 fanout
#   rst_n,         + 200 um wire (120)                            ->  250
#   lane_id
#   chk_*        200 um wire (120) + 25 setup                     ->  200
#
# Flat timing of the routed block (run 07) measured later arrivals at the
# lane pins, counted from each lane's mean register clock: wb data up to
# 449 ps, wb valid and index up to 565 ps, and the commands up to 441 ps,
# where the top's command registers clock up to 48 ps after the lane's
# registers, take 100 ps to their outputs, and reach the farthest lane
# through 290 ps of wire and repeaters. The budgets below are those
# arrivals with 30 to 40 ps to spare, so that the lane is signed off
# against what the top delivers. The lane's own command paths take about
# 410 ps, so a command budget of 550 left the lane 10 ps.

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]

proc port_delay {direction clock budget ports} {
    set_${direction}_delay {*}$clock -max $budget $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# In shift mode every port gets 60% of the period. The top's own ports take
# half of it, and its wires to the lane pins up to 200 ps more.
proc main_budget {func_budget} {
    global timing_mode clock_period
    if {$timing_mode eq "shift"} {
        return [expr {$clock_period * 0.6}]
    }
    return $func_budget
}

# Budgets of each grade in ps: at 1.1 GHz the top's writeback and scan
# ports take 36.4 and 45.5 ps less of the period than at 1.0 GHz, so those
# arrive that much earlier at the lane pins; the command and chunk paths run
# between registers of the two levels and keep their delays (specification,
# section 15).
set lane_budgets {
    1000mhz { wb_data 480 wb_ctrl 600 cmd 480 chk 200 scan 700 }
    1100mhz { wb_data 444 wb_ctrl 564 cmd 480 chk 200 scan 655 }
}
set budget [dict get $lane_budgets $clock_grade]

# Writeback from the north ports above the lane
port_delay input  $main_clock [main_budget [dict get $budget wb_data]] \
    [get_ports {wb_even_data[*] wb_odd_data[*]}]
port_delay input  $main_clock [main_budget [dict get $budget wb_ctrl]] \
    [get_ports {wb_even_valid wb_even_idx[*] wb_odd_valid wb_odd_idx[*]}]

# Commands, reset and lane number from top registers
port_delay input  $main_clock [main_budget [dict get $budget cmd]] [get_ports {cmd_* rst_n lane_id[*]}]

# Chunks to the top flight registers
port_delay output $main_clock [main_budget [dict get $budget chk]] [get_ports chk_*]

# Scan chains. The top times its scan ports at half the period in every
# mode, and a lane's chain ends travel up to 260 um to the west edge (500 +
# 35 buffer + 156 wire, rounded to 700 at 1.0 GHz), so the lane keeps 300 ps
# for its own first and last stage in func mode.
port_delay input  $main_clock [main_budget [dict get $budget scan]] [get_ports scan_in[*]]
port_delay output $main_clock [main_budget [dict get $budget scan]] [get_ports scan_out[*]]

# scan_en is held by case analysis in both sign-off modes and is left free
# and untimed in the flow, as at the top.
