# ----------------------------------------------------------------------------
# vsu_top.sdc: vsu_top timing constraints, func and shift modes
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
# Clocks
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
    default { error "vsu_top.sdc: unknown CLOCK_GRADE $clock_grade" }
}

if {$timing_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period $main_period
}
set apb_period 10000

create_clock -name clk     -period $clock_period [get_ports clk]
create_clock -name apb_clk -period $apb_period   [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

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

# The SRAM's views carry the kit's typical timing at every corner, and the
# sensor's TT and FF views are scaled from SS, so both take 10% at every
# corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */droop_temp_sensor]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */droop_temp_sensor]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_clk]

proc port_delay {direction clock budget ports} {
    set_${direction}_delay {*}$clock -max $budget $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# Functional budgets are shares of the period: 400, 550 and 450 ps at
# 1.0 GHz, and 363.6, 500.0 and 409.1 ps at 1.1 GHz, rounded up to 0.1 ps so
# that a budget is never below its share. In shift mode every port of clk
# gets half the period.
proc main_budget {share} {
    global timing_mode clock_period
    if {$timing_mode eq "shift"} {
        return [expr {$clock_period / 2}]
    }
    return [expr {ceil($share * $clock_period * 10.0 - 1e-6) / 10.0}]
}

# Writeback from the vector execution cluster, 40% of the period
port_delay input  $main_clock [main_budget 0.40] [get_ports {wb_even_* wb_odd_*}]

# Issue, throttle and main reset, 55%
port_delay input  $main_clock [main_budget 0.55] [get_ports {iss_valid iss_desc[*] iss_mask[*] rst_n}]
port_delay output $main_clock [main_budget 0.55] [get_ports {iss_ready iss_read_done throttle}]

# Store line port to the L1 data cache, 45%
port_delay input  $main_clock [main_budget 0.45] [get_ports st_credit]
port_delay output $main_clock [main_budget 0.45] [get_ports {st_valid st_addr[*] st_data[*] st_be[*]}]

# APB
port_delay input  $apb_clock [expr {$apb_period / 2}] \
    [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_delay output $apb_clock [expr {$apb_period / 2}] \
    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains 0 to 19 on clk, chain 20 on apb_clk
set main_scan_in  {}
set main_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend main_scan_in  "scan_in\[$chain\]"
    lappend main_scan_out "scan_out\[$chain\]"
}
port_delay input  $main_clock [expr {$clock_period / 2}] [get_ports $main_scan_in]
port_delay output $main_clock [expr {$clock_period / 2}] [get_ports $main_scan_out]
port_delay input  $apb_clock  [expr {$apb_period / 2}]   [get_ports {scan_in[20]}]
port_delay output $apb_clock  [expr {$apb_period / 2}]   [get_ports {scan_out[20]}]

# scan_en is held by case analysis in both sign-off modes, and changes only
# while the clock runs at the shift period. The flow leaves it free and
# untimed, so that both the functional and the shift paths get hold repair
# and no repair is spent on a 1 GHz path from scan_en that no mode has.

# ============================================================================
# Crossings between clk and apb_clk
# ============================================================================

# The two clocks are asynchronous. Every crossing ends on a two-stage
# synchronizer or on a held word whose enable comes through one, so each is
# bounded to one clk period of the grade (1,000 or 909 ps), in both modes,
# and has no hold check.

# Bound on crossings from clk into apb_clk
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Bound on crossings from apb_clk into clk
set_max_delay $main_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# No hold check on asynchronous crossings into apb_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# No hold check on asynchronous crossings into clk
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
