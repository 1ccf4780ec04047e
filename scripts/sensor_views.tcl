#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# sensor_views.tcl: writes the droop sensor's LEF and Liberty views
# ----------------------------------------------------------------------------

set root  [file dirname [file dirname [file normalize [info script]]]]
set views [file join $root views]
set cell  droop_temp_sensor

# ============================================================================
# Outline and pins
# ============================================================================

# 371 sites by 52 rows, the nearest placement-grid size at or above 20 x 14 um
set width  20.034
set height 14.040

# M4 tracks lie at 0.012 + 0.048 k from an origin on a multiple of 0.048 um
set track_base    0.012
set track_pitch   0.048
set signal_half   0.012
set signal_reach  0.240
set supply_half   0.108
set supply_reach  0.432

# Pin access strip along the west edge, open on M4 and M5
set access_strip 0.540

# Signals from south to north, four tracks apart, centred on the edge
set signals {
    trim[0] input  trim[1] input  trim[2] input  trim[3] input
    en      input  clk     input  droop   output
    temp_code[0] output  temp_code[1] output  temp_code[2] output
    temp_code[3] output  temp_code[4] output  temp_code[5] output
    temp_code[6] output  temp_code[7] output  temp_code[8] output
    temp_code[9] output
}
set first_signal_track 114
set signal_step        4

# Two landing pads for each supply, on either side of the signals
set supplies {
    VSS  GROUND {90 202}
    VDDS POWER  {100 192}
}

proc track_y {track} {
    expr {$::track_base + $track * $::track_pitch}
}

proc um {value} {
    format %.3f $value
}

# ============================================================================
# LEF
# ============================================================================

set lef [open [file join $views $cell.lef] w]
puts $lef "# ----------------------------------------------------------------------------"
puts $lef "# $cell.lef: sensor abstract, written by scripts/sensor_views.tcl"
puts $lef "# ----------------------------------------------------------------------------"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $cell"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $cell 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
puts $lef "  SYMMETRY X Y ;"

set track $first_signal_track
foreach {name direction} $signals {
    set y [track_y $track]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M4 ;"
    puts $lef "        RECT 0.000 [um [expr {$y - $signal_half}]] [um $signal_reach] [um [expr {$y + $signal_half}]] ;"
    puts $lef "    END"
    puts $lef "  END $name"
    incr track $signal_step
}

foreach {name use tracks} $supplies {
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M4 ;"
    foreach track $tracks {
        set y [track_y $track]
        puts $lef "        RECT 0.000 [um [expr {$y - $supply_half}]] [um $supply_reach] [um [expr {$y + $supply_half}]] ;"
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [um $width] [um $height] ;"
}
foreach layer {M4 M5} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT [um $access_strip] 0.000 [um $width] [um $height] ;"
}
puts $lef "  END"
puts $lef "END $cell\n"
puts $lef "END LIBRARY"
close $lef

# ============================================================================
# Liberty
# ============================================================================

# Figures at SS. The supply current is the same at every corner. The
# macro's outputs are only known to be valid 280 ps after the edge, so they
# may change at the edge itself, and hold is timed from 0 ps.
set setup_ps         60.0
set hold_ps          15.0
set output_max_ps   280.0
set output_min_ps     0.0
set output_slew_ps  {20.0 70.0}
set clock_cap_ff      1.0
set input_cap_ff      0.5
set output_limit_ff  20.0

# TT and FF scale the SS delays, slews and setup by the kit's DFFHQNx1
# clock-to-output ratios, and hold stays at its SS value. The timer takes
# one arc per output, so the FF view carries the earliest output change,
# because hold is signed off there, and SS and TT carry the latest.
set corners {
    ss SS PVT_0P63V_100C 0.63 100 1.00 latest
    tt TT PVT_0P7V_25C   0.70  25 0.70 latest
    ff FF PVT_0P77V_0C   0.77   0 0.50 earliest
}

proc ps {value} {
    format %.1f $value
}

proc write_scalar {out indent group value} {
    puts $out "$indent$group (scalar) \{ values (\"[ps $value]\"); \}"
}

proc write_constraint {out kind value} {
    puts $out "      timing () \{"
    puts $out "        related_pin : \"clk\";"
    puts $out "        timing_type : ${kind}_rising;"
    write_scalar $out "        " rise_constraint $value
    write_scalar $out "        " fall_constraint $value
    puts $out "      \}"
}

proc write_output_arc {out delay slews} {
    lassign $slews light heavy
    puts $out "      timing () \{"
    puts $out "        related_pin : \"clk\";"
    puts $out "        timing_type : rising_edge;"
    puts $out "        timing_sense : non_unate;"
    foreach group {cell_rise cell_fall} {
        puts $out "        $group (delay_template) \{"
        puts $out "          values (\"[ps $delay], [ps $delay]\", \"[ps $delay], [ps $delay]\");"
        puts $out "        \}"
    }
    foreach group {rise_transition fall_transition} {
        puts $out "        $group (slew_template) \{"
        puts $out "          values (\"[ps $light], [ps $heavy]\");"
        puts $out "        \}"
    }
    puts $out "      \}"
}

proc write_pin_head {out kind name direction cap} {
    puts $out "    $kind ($name) \{"
    if {$kind eq "bus"} {
        puts $out "      bus_type : ${name}_bus;"
    }
    puts $out "      direction : $direction;"
    puts $out "      related_power_pin : VDDS;"
    puts $out "      related_ground_pin : VSS;"
    if {$direction eq "input"} {
        puts $out "      capacitance : $cap;"
    } else {
        puts $out "      max_capacitance : $cap;"
    }
}

foreach {suffix corner condition volts celsius factor edge} $corners {
    set path [file join $views ${cell}_$suffix.lib]
    set out [open $path w]
    set setup [expr {$setup_ps * $factor}]
    set output [expr {($edge eq "latest" ? $output_max_ps : $output_min_ps) * $factor}]
    set slews [lmap slew $output_slew_ps { expr {$slew * $factor} }]
    # The 2 mA supply current reaches power analysis as the sign-off limits'
    # 1.4 mW macro load, so the views carry none to avoid counting it twice.
    set leakage_uw 0.0

    puts $out "/* ----------------------------------------------------------------------------"
    puts $out " * ${cell}_$suffix.lib: sensor timing at $corner, written by scripts/sensor_views.tcl"
    puts $out " * ------------------------------------------------------------------------- */"
    if {$corner ne "SS"} {
        puts $out "/* Estimate: delays, slews and setup are the SS figures times $factor. */"
    }
    if {$edge eq "latest"} {
        puts $out "/* Outputs are valid [ps $output] ps after the rising edge of clk. */"
    } else {
        puts $out "/* Outputs hold for [ps $output] ps after the rising edge of clk, the earliest"
        puts $out "   change, for hold checks. Their latest is [ps [expr {$output_max_ps * $factor}]] ps. */"
    }
    puts $out "library (${cell}_$suffix) \{"
    puts $out "  delay_model : table_lookup;"
    puts $out "  capacitive_load_unit (1,ff);"
    puts $out "  current_unit : \"1mA\";"
    puts $out "  leakage_power_unit : \"1uW\";"
    puts $out "  pulling_resistance_unit : \"1kohm\";"
    puts $out "  time_unit : \"1ps\";"
    puts $out "  voltage_unit : \"1V\";"
    puts $out "  voltage_map (VDDS, $volts);"
    puts $out "  voltage_map (VSS, 0);"
    puts $out "  default_max_transition : 320;"
    puts $out "  input_threshold_pct_fall : 50;"
    puts $out "  input_threshold_pct_rise : 50;"
    puts $out "  output_threshold_pct_fall : 50;"
    puts $out "  output_threshold_pct_rise : 50;"
    puts $out "  slew_derate_from_library : 1;"
    puts $out "  slew_lower_threshold_pct_fall : 10;"
    puts $out "  slew_lower_threshold_pct_rise : 10;"
    puts $out "  slew_upper_threshold_pct_fall : 90;"
    puts $out "  slew_upper_threshold_pct_rise : 90;"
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
    puts $out "    index_1 (\"5, 320\");"
    puts $out "    index_2 (\"1, [ps $output_limit_ff]\");"
    puts $out "  \}"
    puts $out "  lu_table_template (slew_template) \{"
    puts $out "    variable_1 : total_output_net_capacitance;"
    puts $out "    index_1 (\"1, [ps $output_limit_ff]\");"
    puts $out "  \}"
    foreach {bus bits} {trim 4 temp_code 10} {
        puts $out "  type (${bus}_bus) \{"
        puts $out "    base_type : array;"
        puts $out "    data_type : bit;"
        puts $out "    bit_width : $bits;"
        puts $out "    bit_from : [expr {$bits - 1}];"
        puts $out "    bit_to : 0;"
        puts $out "    downto : true;"
        puts $out "  \}"
    }
    puts $out "  cell ($cell) \{"
    puts $out "    area : [format %.3f [expr {$width * $height}]];"
    puts $out "    is_macro_cell : true;"
    puts $out "    dont_use : true;"
    puts $out "    dont_touch : true;"
    puts $out "    interface_timing : true;"
    puts $out "    cell_leakage_power : $leakage_uw;"
    puts $out "    leakage_power () \{"
    puts $out "      related_pg_pin : VDDS;"
    puts $out "      value : $leakage_uw;"
    puts $out "    \}"
    puts $out "    pg_pin (VDDS) \{"
    puts $out "      voltage_name : VDDS;"
    puts $out "      pg_type : primary_power;"
    puts $out "    \}"
    puts $out "    pg_pin (VSS) \{"
    puts $out "      voltage_name : VSS;"
    puts $out "      pg_type : primary_ground;"
    puts $out "    \}"

    write_pin_head $out pin clk input $clock_cap_ff
    puts $out "      clock : true;"
    puts $out "    \}"

    foreach {kind name} {pin en bus trim} {
        write_pin_head $out $kind $name input $input_cap_ff
        write_constraint $out setup $setup
        write_constraint $out hold $hold_ps
        puts $out "    \}"
    }

    foreach {kind name} {pin droop bus temp_code} {
        write_pin_head $out $kind $name output $output_limit_ff
        write_output_arc $out $output $slews
        puts $out "    \}"
    }

    puts $out "  \}"
    puts $out "\}"
    close $out
}
