// ----------------------------------------------------------------------------
// vsu_line_output.sv: queue read, rotation, carry merge and store port
// ----------------------------------------------------------------------------
module vsu_line_output #(
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         early_reset,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         line_write,
  input  logic [5:0]   line_row,
  output logic         line_released,

  output logic         read_enable,
  output logic [5:0]   read_row,
  input  logic [511:0] read_data,
  input  logic [63:0]  read_enables,
  input  logic [51:0]  read_address_row,

  output logic         st_valid,
  output logic [47:0]  st_addr,
  output logic [511:0] st_data,
  output logic [63:0]  st_be,
  input  logic         st_credit
);

  // ==========================================================================
  // Line visibility
  // ==========================================================================
  logic [63:0] visible;
  logic [63:0] written_mask;
  logic [63:0] read_mask;

  assign written_mask = line_write ? (64'd1 << line_row) : 64'd0;
  assign read_mask    = read_enable ? (64'd1 << read_row) : 64'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      visible <= 64'd0;
    end else begin
      visible <= (visible | written_mask) & ~read_mask;
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================
  // The SRAM output and the line register each hold one line. An extra line
  // holds the line register for one cycle.
  logic       sram_valid;
  logic       line_valid;
  logic       extra_pending;
  logic [4:0] credits;
  logic       credit_ok;
  logic       line_take;
  logic       extra_take;
  logic       line_load;
  logic       line_extra;

  assign credit_ok     = (credits != 5'd0);
  assign line_take     = line_valid && !extra_pending && credit_ok;
  assign extra_take    = extra_pending && credit_ok;
  assign line_load     = sram_valid && (!line_valid || line_take);
  assign read_enable   = visible[read_row] && (!sram_valid || line_load);
  assign line_released = read_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_row      <= 6'd0;
      sram_valid    <= 1'b0;
      line_valid    <= 1'b0;
      extra_pending <= 1'b0;
    end else begin
      if (read_enable) begin
        read_row <= read_row + 6'd1;
      end
      sram_valid <= read_enable || (sram_valid && !line_load);
      line_valid <= line_load || (line_valid && !line_take);
      if (line_take) begin
        extra_pending <= line_extra;
      end else if (extra_take) begin
        extra_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credits - 5'(line_take || extra_take) + 5'(st_credit);
    end
  end

  // ==========================================================================
  // Line register
  // ==========================================================================
  logic [511:0] line_data;
  logic [63:0]  line_enables;
  logic [41:0]  line_base;
  logic [5:0]   line_offset;
  logic [2:0]   line_index;
  logic         line_clk;

  vsu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data    <= read_data;
    line_enables <= read_enables;
    line_base    <= read_address_row[41:0];
    line_offset  <= read_address_row[47:42];
    line_index   <= read_address_row[50:48];
    line_extra   <= read_address_row[51];
  end

  // ==========================================================================
  // Rotation and carry merge
  // ==========================================================================
  logic [511:0] rotated_data;
  logic [63:0]  rotated_enables;
  logic [41:0]  line_address;
  logic [41:0]  next_address;
  logic [511:0] carry_data;
  logic [63:0]  carry_enables;
  logic [41:0]  carry_address;
  logic [5:0]   carry_offset;
  logic [511:0] merged_data;
  logic [63:0]  merged_enables;
  logic [63:0]  extra_enables;

  vsu_byte_rotator u_rotator (
    .data_in     (line_data),
    .enables_in  (line_enables),
    .offset      (line_offset),
    .data_out    (rotated_data),
    .enables_out (rotated_enables)
  );

  // Line addresses
  assign line_address = line_base + {39'd0, line_index};
  assign next_address = line_base + {38'd0, {1'b0, line_index} + 4'd1};

  // Byte masks
  logic [63:0] current_bytes;
  logic [63:0] carry_bytes;

  assign current_bytes = {64{1'b1}} << line_offset;
  assign carry_bytes   = ~({64{1'b1}} << carry_offset);

  // Bytes below the offset come from the previous data line of the same
  // store. The first line of a store has none, so stores never merge.
  for (genvar b = 0; b < 64; b++) begin : gen_merge
    assign merged_data[8*b +: 8] = current_bytes[b] ? rotated_data[8*b +: 8] : carry_data[8*b +: 8];
    assign merged_enables[b]     = current_bytes[b] ? rotated_enables[b] : (carry_enables[b] && (line_index != 3'd0));
    assign extra_enables[b]      = carry_enables[b] && carry_bytes[b];
  end

  // Carry register
  logic carry_clk;

  vsu_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (line_take),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data    <= rotated_data;
    carry_enables <= rotated_enables;
    carry_address <= next_address;
    carry_offset  <= line_offset;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (early_reset || core_reset) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= line_take || extra_take;
    end
  end

  always_ff @(posedge clk) begin
    if (extra_pending) begin
      st_addr <= {carry_address, 6'd0};
      st_data <= carry_data;
      st_be   <= extra_enables;
    end else begin
      st_addr <= {line_address, 6'd0};
      st_data <= merged_data;
      st_be   <= merged_enables;
    end
  end

endmodule
