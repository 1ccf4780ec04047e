// ----------------------------------------------------------------------------
// vsu_lane.sv: lane partition of the segment-store unit
// ----------------------------------------------------------------------------
module vsu_lane #(
  parameter int TEMPS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,

  input  logic         wb_even_valid,
  input  logic [5:0]   wb_even_idx,
  input  logic [127:0] wb_even_data,
  input  logic         wb_odd_valid,
  input  logic [5:0]   wb_odd_idx,
  input  logic [127:0] wb_odd_data,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_nf,
  input  logic [1:0]   cmd_eew,
  input  logic [6:0]   cmd_vl,
  input  logic [63:0]  cmd_mask,
  input  logic [55:0]  cmd_fields,

  output logic         chk_valid,
  output logic [127:0] chk_data,
  output logic [15:0]  chk_be,
  output logic         chk_read_done,

  input  logic         scan_en,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int ENTRY_BITS = $clog2(TEMPS);
  localparam int POSITIONS  = TEMPS / (TEMPS % 2 == 0 ? 2 : 1);
  localparam int WORDS      = 4;

  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // ==========================================================================
  // Writeback
  // ==========================================================================

  logic         even_write_en;
  logic [5:0]   even_write_addr;
  logic [127:0] even_write_data;
  logic         odd_write_en;
  logic [5:0]   odd_write_addr;
  logic [127:0] odd_write_data;

  vsu_lane_writeback u_wb_even (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .wb_valid   (wb_even_valid),
    .wb_idx     (wb_even_idx),
    .wb_data    (wb_even_data),
    .write_en   (even_write_en),
    .write_addr (even_write_addr),
    .write_data (even_write_data)
  );

  vsu_lane_writeback u_wb_odd (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .wb_valid   (wb_odd_valid),
    .wb_idx     (wb_odd_idx),
    .wb_data    (wb_odd_data),
    .write_en   (odd_write_en),
    .write_addr (odd_write_addr),
    .write_data (odd_write_data)
  );

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic            head_valid;
  logic            head_unit;
  logic [1:0]      head_nf;
  logic [1:0]      head_eew;
  logic [15:0]     head_enables;
  logic [3:0]      pair_split;
  logic [3:0]      pair_first_bank;
  logic [3:0][1:0] pair_bank_reads;
  logic [3:0][5:0] pair_even_addr;
  logic [3:0][5:0] pair_odd_addr;
  logic [3:0][5:0] pair_second_addr;
  logic            head_done;

  vsu_lane_cmd_queue #(
    .CMD_DEPTH (8)
  ) u_cmd_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lane_id      (lane_id),
    .cmd_valid    (cmd_valid),
    .cmd_nf       (cmd_nf),
    .cmd_eew      (cmd_eew),
    .cmd_vl       (cmd_vl),
    .cmd_mask     (cmd_mask),
    .cmd_fields       (cmd_fields),
    .head_valid       (head_valid),
    .head_unit        (head_unit),
    .head_nf          (head_nf),
    .head_eew         (head_eew),
    .head_enables     (head_enables),
    .pair_split       (pair_split),
    .pair_first_bank  (pair_first_bank),
    .pair_bank_reads  (pair_bank_reads),
    .pair_even_addr   (pair_even_addr),
    .pair_odd_addr    (pair_odd_addr),
    .pair_second_addr (pair_second_addr),
    .head_done        (head_done)
  );

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  logic                  release_valid;
  logic [2:0]            release_count;
  logic [3:0]            read_en;
  logic [3:0][5:0]       read_addr;
  logic                  group_push;
  logic                  group_index;
  logic                  read_unit;
  logic                  read_pair;
  logic                  read_half;
  logic                  read_bank;
  logic                  read_split_first;
  logic                  read_split_second;
  logic [1:0]            read_eew;
  logic [15:0]           read_enables;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  read_group_end;
  logic                  read_done;

  vsu_lane_read_seq #(
    .TEMPS (TEMPS)
  ) u_read_seq (
    .clk               (clk),
    .reset             (reset),
    .head_valid        (head_valid),
    .head_unit         (head_unit),
    .head_nf           (head_nf),
    .head_eew          (head_eew),
    .head_enables      (head_enables),
    .pair_split        (pair_split),
    .pair_first_bank   (pair_first_bank),
    .pair_bank_reads   (pair_bank_reads),
    .pair_even_addr    (pair_even_addr),
    .pair_odd_addr     (pair_odd_addr),
    .pair_second_addr  (pair_second_addr),
    .head_done         (head_done),
    .release_valid     (release_valid),
    .release_count     (release_count),
    .read_en           (read_en),
    .read_addr         (read_addr),
    .group_push        (group_push),
    .group_index       (group_index),
    .read_unit         (read_unit),
    .read_pair         (read_pair),
    .read_half         (read_half),
    .read_bank         (read_bank),
    .read_split_first  (read_split_first),
    .read_split_second (read_split_second),
    .read_eew          (read_eew),
    .read_enables      (read_enables),
    .read_entry        (read_entry),
    .read_group_end    (read_group_end),
    .read_done         (read_done)
  );

  // ==========================================================================
  // Register copy SRAMs
  // ==========================================================================

  logic [63:0] even_lo_data;
  logic [63:0] even_hi_data;
  logic [63:0] odd_lo_data;
  logic [63:0] odd_hi_data;

  vsu_sram_64x64 u_even_lo (
    .clk        (clk),
    .read_en    (read_en[0]),
    .read_addr  (read_addr[0]),
    .read_data  (even_lo_data),
    .write_en   (even_write_en),
    .write_addr (even_write_addr),
    .write_data (even_write_data[63:0])
  );

  vsu_sram_64x64 u_even_hi (
    .clk        (clk),
    .read_en    (read_en[1]),
    .read_addr  (read_addr[1]),
    .read_data  (even_hi_data),
    .write_en   (even_write_en),
    .write_addr (even_write_addr),
    .write_data (even_write_data[127:64])
  );

  vsu_sram_64x64 u_odd_lo (
    .clk        (clk),
    .read_en    (read_en[2]),
    .read_addr  (read_addr[2]),
    .read_data  (odd_lo_data),
    .write_en   (odd_write_en),
    .write_addr (odd_write_addr),
    .write_data (odd_write_data[63:0])
  );

  vsu_sram_64x64 u_odd_hi (
    .clk        (clk),
    .read_en    (read_en[3]),
    .read_addr  (read_addr[3]),
    .read_data  (odd_hi_data),
    .write_en   (odd_write_en),
    .write_addr (odd_write_addr),
    .write_data (odd_write_data[127:64])
  );

  // ==========================================================================
  // Zip stage 1 and temporaries
  // ==========================================================================

  logic                  temp_write;
  logic [ENTRY_BITS-1:0] temp_entry;
  logic [127:0]          temp_data;
  logic                  group_written;
  logic [3:0][WORDS-1:0][POSITIONS-1:0] slot_base;
  logic [3:0][127:0]                    slot_data;

  vsu_lane_zip1 #(
    .TEMPS (TEMPS)
  ) u_zip1 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .even_lo_data      (even_lo_data),
    .even_hi_data      (even_hi_data),
    .odd_lo_data       (odd_lo_data),
    .odd_hi_data       (odd_hi_data),
    .read_pair         (read_pair),
    .read_half         (read_half),
    .read_bank         (read_bank),
    .read_split_first  (read_split_first),
    .read_split_second (read_split_second),
    .read_eew          (read_eew),
    .read_entry        (read_entry),
    .read_group_end    (read_group_end),
    .temp_write        (temp_write),
    .temp_entry        (temp_entry),
    .temp_data         (temp_data),
    .group_written     (group_written)
  );

  vsu_lane_temps #(
    .TEMPS (TEMPS),
    .WORDS (WORDS)
  ) u_temps (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (temp_write),
    .write_entry (temp_entry),
    .write_data  (temp_data),
    .slot_base   (slot_base),
    .slot_data   (slot_data)
  );

  // ==========================================================================
  // Emission
  // ==========================================================================

  logic         emit_valid;
  logic [1:0]   emit_nf;
  logic [1:0]   emit_eew;
  logic [15:0]  emit_enables;
  logic [2:0]   emit_lane_chunk;
  logic [1:0]   next_nf;
  logic [1:0]   next_eew;
  logic [1:0]   next_chunk;
  logic [127:0] zip_data;

  vsu_lane_emit_control #(
    .TEMPS (TEMPS),
    .WORDS (WORDS)
  ) u_emit_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_id         (lane_id),
    .group_push      (group_push),
    .push_nf         (head_nf),
    .push_eew        (head_eew),
    .push_enables    (head_enables),
    .push_index      (group_index),
    .group_written   (group_written),
    .release_valid   (release_valid),
    .release_count   (release_count),
    .emit_valid      (emit_valid),
    .emit_nf         (emit_nf),
    .emit_eew        (emit_eew),
    .emit_enables    (emit_enables),
    .emit_lane_chunk (emit_lane_chunk),
    .next_nf         (next_nf),
    .next_eew        (next_eew),
    .next_chunk      (next_chunk),
    .slot_base       (slot_base)
  );

  vsu_lane_zip23 u_zip23 (
    .clk        (clk),
    .next_nf    (next_nf),
    .next_eew   (next_eew),
    .next_chunk (next_chunk),
    .slot_data  (slot_data),
    .chunk_data (zip_data)
  );

  // ==========================================================================
  // Byte enables
  // ==========================================================================

  // A unit-stride chunk is chunk 0 of a one-field store
  logic [15:0] be_enables;
  logic [1:0]  be_nf;
  logic [1:0]  be_eew;
  logic [2:0]  be_lane_chunk;
  logic [15:0] byte_enables;

  assign be_enables    = read_unit ? read_enables : emit_enables;
  assign be_nf         = read_unit ? 2'd0 : emit_nf;
  assign be_eew        = read_unit ? read_eew : emit_eew;
  assign be_lane_chunk = read_unit ? 3'd0 : emit_lane_chunk;

  vsu_lane_byte_enable u_byte_enable (
    .enables      (be_enables),
    .nf           (be_nf),
    .eew          (be_eew),
    .lane_chunk   (be_lane_chunk),
    .byte_enables (byte_enables)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The unit-stride chunk is taken from the SRAM outputs through the bank
  // mux alone, which keeps its latency at two edges after the command.
  logic [127:0] unit_data;
  logic         chunk_valid;

  assign unit_data   = read_bank ? {odd_hi_data, odd_lo_data} : {even_hi_data, even_lo_data};

  // Set at the edge at which the SRAMs take the command's last address
  assign chk_read_done = read_done;
  assign chunk_valid = read_unit || emit_valid;

`ifndef SYNTHESIS
  // Checks start after the first reset, because a random power-up state
  // means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Output sources never collide
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(read_unit && emit_valid));
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      chk_valid     <= 1'b0;
      chk_be        <= '0;
    end else begin
      chk_valid     <= chunk_valid;
      chk_be        <= chunk_valid ? byte_enables : '0;
    end
  end

  always_ff @(posedge clk) begin
    chk_data <= read_unit ? unit_data : zip_data;
  end

endmodule
