// ----------------------------------------------------------------------------
// vsu_lane_zip1.sv: SRAM read register and pair zip stage
// ----------------------------------------------------------------------------
module vsu_lane_zip1 #(
  parameter int TEMPS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic [63:0]              even_lo_data,
  input  logic [63:0]              even_hi_data,
  input  logic [63:0]              odd_lo_data,
  input  logic [63:0]              odd_hi_data,

  input  logic                     read_pair,
  input  logic                     read_half,
  input  logic                     read_bank,
  input  logic                     read_split_first,
  input  logic                     read_split_second,
  input  logic [1:0]               read_eew,
  input  logic [$clog2(TEMPS)-1:0] read_entry,
  input  logic                     read_group_end,

  output logic                     temp_write,
  output logic [$clog2(TEMPS)-1:0] temp_entry,
  output logic [127:0]             temp_data,
  output logic                     group_written
);

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic         data_clk;
  logic [63:0]  even_word;
  logic [63:0]  odd_word;
  logic         hold_load;
  logic         split_second;
  logic         bank;
  logic [1:0]   eew;
  logic         group_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      temp_write <= 1'b0;
      hold_load  <= 1'b0;
    end else begin
      temp_write <= read_pair && !read_split_first;
      hold_load  <= read_split_first;
    end
  end

  always_ff @(posedge clk) begin
    split_second <= read_split_second;
    bank         <= read_bank;
    eew          <= read_eew;
    temp_entry   <= read_entry;
    group_end    <= read_group_end;
  end

  vsu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pair),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    even_word <= read_half ? even_hi_data : even_lo_data;
    odd_word  <= read_half ? odd_hi_data : odd_lo_data;
  end

  assign group_written = temp_write && group_end;

  // ==========================================================================
  // Split pair hold
  // ==========================================================================

  logic        hold_clk;
  logic [63:0] hold_word;
  logic [63:0] bank_word;
  logic [63:0] other_word;

  assign bank_word  = bank ? odd_word : even_word;
  assign other_word = bank ? even_word : odd_word;

  vsu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= bank_word;
  end

  // ==========================================================================
  // Zip at element width
  // ==========================================================================

  // bank is that of the pair's first field, which puts the fields back in
  // order whatever banks they lie in.
  logic [63:0] first_word;
  logic [63:0] second_word;

  assign first_word  = split_second ? hold_word : bank_word;
  assign second_word = split_second ? bank_word : other_word;

  always_comb begin
    temp_data = '0;
    for (int width = 0; width < 4; width++) begin
      if (eew == 2'(width)) begin
        for (int b = 0; b < 8; b++) begin
          temp_data[8 * (((b >> width) << (width + 1)) + (b & ((1 << width) - 1))) +: 8]
            = first_word[8 * b +: 8];
          temp_data[8 * (((b >> width) << (width + 1)) + (1 << width) + (b & ((1 << width) - 1))) +: 8]
            = second_word[8 * b +: 8];
        end
      end
    end
  end

endmodule
