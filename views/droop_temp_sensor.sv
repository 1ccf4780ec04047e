// ----------------------------------------------------------------------------
// droop_temp_sensor.sv: behavioural model of the droop and thermal sensor
// ----------------------------------------------------------------------------
module droop_temp_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [3:0] trim,
  output logic       droop,
  output logic [9:0] temp_code
);

  // The testbench sets the levels in sensor_stimulus_pkg. Outputs change
  // after the clock edge, as the macro's do.
  always_ff @(posedge clk) begin
    droop <= sensor_stimulus_pkg::droop_level;
    if (en) begin
      temp_code <= sensor_stimulus_pkg::temp_level;
    end
  end

  // The testbench lists the flag at this pin, since it may not name the
  // instance.
  always_comb begin
    sensor_stimulus_pkg::droop_pin = droop;
  end

endmodule
