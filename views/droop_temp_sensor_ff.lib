/* ----------------------------------------------------------------------------
 * droop_temp_sensor_ff.lib: sensor timing at FF, written by scripts/sensor_views.tcl
 * ------------------------------------------------------------------------- */
/* Estimate: delays, slews and setup are the SS figures times 0.50. */
/* Outputs hold for 0.0 ps after the rising edge of clk, the earliest
   change, for hold checks. Their latest is 140.0 ps. */
library (droop_temp_sensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.77);
  voltage_map (VSS, 0);
  default_max_transition : 320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 20.0");
  }
  lu_table_template (slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 20.0");
  }
  type (trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (temp_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (droop_temp_sensor) {
    area : 281.277;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    cell_leakage_power : 0.0;
    leakage_power () {
      related_pg_pin : VDDS;
      value : 0.0;
    }
    pg_pin (VDDS) {
      voltage_name : VDDS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      capacitance : 1.0;
      clock : true;
    }
    pin (en) {
      direction : input;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30.0"); }
        fall_constraint (scalar) { values ("30.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("15.0"); }
        fall_constraint (scalar) { values ("15.0"); }
      }
    }
    bus (trim) {
      bus_type : trim_bus;
      direction : input;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30.0"); }
        fall_constraint (scalar) { values ("30.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("15.0"); }
        fall_constraint (scalar) { values ("15.0"); }
      }
    }
    pin (droop) {
      direction : output;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      max_capacitance : 20.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        cell_fall (delay_template) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        rise_transition (slew_template) {
          values ("10.0, 35.0");
        }
        fall_transition (slew_template) {
          values ("10.0, 35.0");
        }
      }
    }
    bus (temp_code) {
      bus_type : temp_code_bus;
      direction : output;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      max_capacitance : 20.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        cell_fall (delay_template) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        rise_transition (slew_template) {
          values ("10.0, 35.0");
        }
        fall_transition (slew_template) {
          values ("10.0, 35.0");
        }
      }
    }
  }
}
