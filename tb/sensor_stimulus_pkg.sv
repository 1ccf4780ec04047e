// ----------------------------------------------------------------------------
// sensor_stimulus_pkg.sv: values that the sensor model presents
// ----------------------------------------------------------------------------
package sensor_stimulus_pkg;

  logic       droop_level = 1'b0;
  logic [9:0] temp_level  = 10'd300;

endpackage
