/* ----------------------------------------------------------------------------
 * fakeregfile_64x64_ff.lib: SRAM timing at FF, written by scripts/sram_views.tcl
 * ------------------------------------------------------------------------- */
/* Estimate: the timing figures are the kit's typical ones at every corner.
   The constraints derate this cell by 10% late and early. No power: the
   sign-off limits count the SRAM at 1.5 mW, whole. */
library (fakeregfile_64x64_ff) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_max_transition : 227.000;
  default_cell_leakage_power : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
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
    index_1 ("9.000, 227.000");
    index_2 ("5.000, 500.000");
  }
  lu_table_template (slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("5.000, 500.000");
  }
  lu_table_template (constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("9.000, 227.000");
    index_2 ("9.000, 227.000");
  }
  type (data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }
  type (address_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  cell (fakeregfile_64x64) {
    area : 229.324;
    interface_timing : true;
    cell_leakage_power : 0;
    memory () {
      type : ram;
      address_width : 6;
      word_width : 64;
    }
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (rclk) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 25.000;
      clock : true;
      min_period : 157.000;
    }
    pin (wclk) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 25.000;
      clock : true;
      min_period : 157.000;
    }
    bus (rdata_out) {
      bus_type : data_bus;
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 500.000;
      memory_read () {
        address : raddr_in;
      }
      timing () {
        related_pin : "rclk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template) {
          index_1 ("9.000, 227.000");
          index_2 ("5.000, 500.000");
          values ("218.000, 218.000", "218.000, 218.000");
        }
        cell_fall (delay_template) {
          index_1 ("9.000, 227.000");
          index_2 ("5.000, 500.000");
          values ("218.000, 218.000", "218.000, 218.000");
        }
        rise_transition (slew_template) {
          index_1 ("5.000, 500.000");
          values ("9.000, 227.000");
        }
        fall_transition (slew_template) {
          index_1 ("5.000, 500.000");
          values ("9.000, 227.000");
        }
      }
    }
    pin (wen_in) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 5.000;
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
    }
    pin (ren_in) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 5.000;
      timing () {
        related_pin : "rclk";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
      timing () {
        related_pin : "rclk";
        timing_type : hold_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
    }
    bus (raddr_in) {
      bus_type : address_bus;
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 5.000;
      timing () {
        related_pin : "rclk";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
      timing () {
        related_pin : "rclk";
        timing_type : hold_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
    }
    bus (waddr_in) {
      bus_type : address_bus;
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 5.000;
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
    }
    bus (wdata_in) {
      bus_type : data_bus;
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 5.000;
      memory_write () {
        address : waddr_in;
        clocked_on : "wclk";
      }
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
    }
    bus (wmask_in) {
      bus_type : data_bus;
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 5.000;
      memory_write () {
        address : waddr_in;
        clocked_on : "wclk";
      }
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
        fall_constraint (constraint_template) {
          index_1 ("9.000, 227.000");
          index_2 ("9.000, 227.000");
          values ("50.000, 50.000", "50.000, 50.000");
        }
      }
    }
  }
}
