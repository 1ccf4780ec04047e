// ----------------------------------------------------------------------------
// vsu_reset_ctrl.sv: main reset stretch and distribution
// ----------------------------------------------------------------------------
module vsu_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic early_reset,
  output logic core_reset,
  output logic lane_reset_n,
  output logic writeback_enable
);

  logic [2:0] stretch_count;

  // Stretch counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretch_count <= 3'd7;
    end else if (stretch_count != 3'd0) begin
      stretch_count <= stretch_count - 3'd1;
    end
  end

  // With R the last edge that samples rst_n low, early_reset holds the
  // port-facing registers at edges R to R+6 and core_reset holds all other
  // control at edges R+1 to R+7. Issues are taken from edge R+8.
  assign early_reset = !rst_n || (stretch_count >= 3'd2);

  always_ff @(posedge clk) begin
    core_reset <= early_reset;
  end

  // The lanes register this once more, so their control is in reset at
  // edges R+2 to R+7 and their writeback registers take data from R+8.
  always_ff @(posedge clk) begin
    lane_reset_n <= rst_n && (stretch_count <= 3'd2);
  end

  // Registered alone, so rst_n has no path to the lanes' writeback registers.
  // A writeback at the first low edge may still be taken, which the undefined
  // register copy after a reset allows.
  assign writeback_enable = !core_reset;

endmodule
