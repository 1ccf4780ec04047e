// ----------------------------------------------------------------------------
// vsu_lane_writeback.sv: writeback register of one bank
// ----------------------------------------------------------------------------
module vsu_lane_writeback (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wb_valid,
  input  logic [5:0]   wb_idx,
  input  logic [127:0] wb_data,
  output logic         write_en,
  output logic [5:0]   write_addr,
  output logic [127:0] write_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_en <= 1'b0;
    end else begin
      write_en <= wb_valid;
    end
  end

  vsu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_addr <= wb_idx;
    write_data <= wb_data;
  end

endmodule
