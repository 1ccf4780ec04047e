// ----------------------------------------------------------------------------
// sensor_stimulus_pkg.sv: values shared with the sensor model
// ----------------------------------------------------------------------------
package sensor_stimulus_pkg;

  logic       droop_level = 1'b0;
  logic [9:0] temp_level  = 10'd300;

  // Droop output of the sensor model
  logic       droop_pin;

endpackage
