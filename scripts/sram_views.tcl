#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# sram_views.tcl: writes the SS, TT and FF timing views of the 64x64 SRAM
# ----------------------------------------------------------------------------
# The kit gives this SRAM one typical view, whose internal power (about
# 5.5 mW a macro on the sustained workload) and leakage the power analysis
# would add to the specification's 1.5 mW a macro. These views carry the
# typical view's timing figures, typed in below, at each corner's operating
# conditions, and no power: the 1.5 mW of the sign-off limits is then the
# SRAM's whole power.
#
# The timing figures are the same at every corner (an estimate, since the
# kit has no other). The constraints derate the SRAM's cell delays by 10%
# late and early at every corner, as they did with the kit's view, so timing
# through the SRAM is what it was.

set root  [file dirname [file dirname [file normalize [info script]]]]
set views [file join $root views]
set cell  fakeregfile_64x64

# ============================================================================
# Figures of the kit's typical view (ps, fF)
# ============================================================================

set area           229.324
set clock_to_data  218.0
set data_slew      {9.0 227.0}
set load_index     {5.0 500.0}
set slew_index     {9.0 227.0}
set setup_ps       50.0
set hold_ps        50.0
set clock_cap_ff   25.0
set input_cap_ff    5.0
set output_cap_ff 500.0
set min_period_ps 157.0
set max_slew_ps   227.0
set data_bits      64
set address_bits    6

set corners {
    ss SS PVT_0P63V_100C 0.63 100
    tt TT PVT_0P7V_25C   0.70  25
    ff FF PVT_0P77V_0C   0.77   0
}

proc num {value} {
    format %.3f $value
}

proc pair {values} {
    join [lmap value $values { num $value }] ", "
}

proc write_constraint {out clock kind value} {
    puts $out "      timing () \{"
    puts $out "        related_pin : \"$clock\";"
    puts $out "        timing_type : ${kind}_rising;"
    foreach group {rise_constraint fall_constraint} {
        puts $out "        $group (constraint_template) \{"
        puts $out "          index_1 (\"[pair $::slew_index]\");"
        puts $out "          index_2 (\"[pair $::slew_index]\");"
        puts $out "          values (\"[pair [list $value $value]]\", \"[pair [list $value $value]]\");"
        puts $out "        \}"
    }
    puts $out "      \}"
}

proc write_input {out kind name type clock} {
    puts $out "    $kind ($name) \{"
    if {$type ne ""} {
        puts $out "      bus_type : $type;"
    }
    puts $out "      direction : input;"
    puts $out "      related_power_pin : VDD;"
    puts $out "      related_ground_pin : VSS;"
    puts $out "      capacitance : [num $::input_cap_ff];"
    if {$name in {wdata_in wmask_in}} {
        puts $out "      memory_write () \{"
        puts $out "        address : waddr_in;"
        puts $out "        clocked_on : \"wclk\";"
        puts $out "      \}"
    }
    write_constraint $out $clock setup $::setup_ps
    write_constraint $out $clock hold $::hold_ps
    puts $out "    \}"
}

foreach {suffix corner condition volts celsius} $corners {
    set path [file join $views ${cell}_$suffix.lib]
    set out [open $path w]

    puts $out "/* ----------------------------------------------------------------------------"
    puts $out " * ${cell}_$suffix.lib: SRAM timing at $corner, written by scripts/sram_views.tcl"
    puts $out " * ------------------------------------------------------------------------- */"
    puts $out "/* Estimate: the timing figures are the kit's typical ones at every corner."
    puts $out "   The constraints derate this cell by 10% late and early. No power: the"
    puts $out "   sign-off limits count the SRAM at 1.5 mW, whole. */"
    puts $out "library (${cell}_$suffix) \{"
    puts $out "  technology (cmos);"
    puts $out "  delay_model : table_lookup;"
    puts $out "  capacitive_load_unit (1,ff);"
    puts $out "  current_unit : \"1mA\";"
    puts $out "  leakage_power_unit : \"1uW\";"
    puts $out "  pulling_resistance_unit : \"1kohm\";"
    puts $out "  time_unit : \"1ps\";"
    puts $out "  voltage_unit : \"1V\";"
    puts $out "  voltage_map (VDD, $volts);"
    puts $out "  voltage_map (VSS, 0);"
    puts $out "  default_max_transition : [num $max_slew_ps];"
    puts $out "  default_cell_leakage_power : 0;"
    puts $out "  input_threshold_pct_fall : 50;"
    puts $out "  input_threshold_pct_rise : 50;"
    puts $out "  output_threshold_pct_fall : 50;"
    puts $out "  output_threshold_pct_rise : 50;"
    puts $out "  slew_derate_from_library : 1;"
    puts $out "  slew_lower_threshold_pct_fall : 20;"
    puts $out "  slew_lower_threshold_pct_rise : 20;"
    puts $out "  slew_upper_threshold_pct_fall : 80;"
    puts $out "  slew_upper_threshold_pct_rise : 80;"
    puts $out "  nom_process : 1;"
    puts $out "  nom_temperature : $celsius;"
    puts $out "  nom_voltage : $volts;"
    puts $out "  operating_conditions ($condition) \{"
    puts $out "    process : 1;"
    puts $out "    temperature : $celsius;"
    puts $out "    voltage : $volts;"
    puts $out "  \}"
    puts $out "  default_operating_conditions : $condition;"
    puts $out "  lu_table_template (delay_template) \{"
    puts $out "    variable_1 : input_net_transition;"
    puts $out "    variable_2 : total_output_net_capacitance;"
    puts $out "    index_1 (\"[pair $slew_index]\");"
    puts $out "    index_2 (\"[pair $load_index]\");"
    puts $out "  \}"
    puts $out "  lu_table_template (slew_template) \{"
    puts $out "    variable_1 : total_output_net_capacitance;"
    puts $out "    index_1 (\"[pair $load_index]\");"
    puts $out "  \}"
    puts $out "  lu_table_template (constraint_template) \{"
    puts $out "    variable_1 : related_pin_transition;"
    puts $out "    variable_2 : constrained_pin_transition;"
    puts $out "    index_1 (\"[pair $slew_index]\");"
    puts $out "    index_2 (\"[pair $slew_index]\");"
    puts $out "  \}"
    foreach {type bits} [list data_bus $data_bits address_bus $address_bits] {
        puts $out "  type ($type) \{"
        puts $out "    base_type : array;"
        puts $out "    data_type : bit;"
        puts $out "    bit_width : $bits;"
        puts $out "    bit_from : [expr {$bits - 1}];"
        puts $out "    bit_to : 0;"
        puts $out "    downto : true;"
        puts $out "  \}"
    }
    puts $out "  cell ($cell) \{"
    puts $out "    area : [num $area];"
    puts $out "    interface_timing : true;"
    puts $out "    cell_leakage_power : 0;"
    puts $out "    memory () \{"
    puts $out "      type : ram;"
    puts $out "      address_width : $address_bits;"
    puts $out "      word_width : $data_bits;"
    puts $out "    \}"
    puts $out "    pg_pin (VDD) \{"
    puts $out "      voltage_name : VDD;"
    puts $out "      pg_type : primary_power;"
    puts $out "    \}"
    puts $out "    pg_pin (VSS) \{"
    puts $out "      voltage_name : VSS;"
    puts $out "      pg_type : primary_ground;"
    puts $out "    \}"

    foreach clock {rclk wclk} {
        puts $out "    pin ($clock) \{"
        puts $out "      direction : input;"
        puts $out "      related_power_pin : VDD;"
        puts $out "      related_ground_pin : VSS;"
        puts $out "      capacitance : [num $clock_cap_ff];"
        puts $out "      clock : true;"
        puts $out "      min_period : [num $min_period_ps];"
        puts $out "    \}"
    }

    puts $out "    bus (rdata_out) \{"
    puts $out "      bus_type : data_bus;"
    puts $out "      direction : output;"
    puts $out "      related_power_pin : VDD;"
    puts $out "      related_ground_pin : VSS;"
    puts $out "      max_capacitance : [num $output_cap_ff];"
    puts $out "      memory_read () \{"
    puts $out "        address : raddr_in;"
    puts $out "      \}"
    puts $out "      timing () \{"
    puts $out "        related_pin : \"rclk\";"
    puts $out "        timing_type : rising_edge;"
    puts $out "        timing_sense : non_unate;"
    set delay [pair [list $clock_to_data $clock_to_data]]
    foreach group {cell_rise cell_fall} {
        puts $out "        $group (delay_template) \{"
        puts $out "          index_1 (\"[pair $slew_index]\");"
        puts $out "          index_2 (\"[pair $load_index]\");"
        puts $out "          values (\"$delay\", \"$delay\");"
        puts $out "        \}"
    }
    foreach group {rise_transition fall_transition} {
        puts $out "        $group (slew_template) \{"
        puts $out "          index_1 (\"[pair $load_index]\");"
        puts $out "          values (\"[pair $data_slew]\");"
        puts $out "        \}"
    }
    puts $out "      \}"
    puts $out "    \}"

    write_input $out pin wen_in   "" wclk
    write_input $out pin ren_in   "" rclk
    write_input $out bus raddr_in address_bus rclk
    write_input $out bus waddr_in address_bus wclk
    write_input $out bus wdata_in data_bus wclk
    write_input $out bus wmask_in data_bus wclk

    puts $out "  \}"
    puts $out "\}"
    close $out
    puts "sram_views: wrote $path"
}
