// ----------------------------------------------------------------------------
// vsu_lane_emit_control.sv: group queue and chunk slot order
// ----------------------------------------------------------------------------
module vsu_lane_emit_control #(
  parameter  int TEMPS     = 8,
  localparam int STEP      = TEMPS % 2 == 0 ? 2 : 1,
  localparam int POSITIONS = TEMPS / STEP
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       lane_id,

  input  logic             group_push,
  input  logic [1:0]       push_nf,
  input  logic [1:0]       push_eew,
  input  logic [15:0]      push_enables,
  input  logic             push_index,
  input  logic             group_written,

  output logic             release_valid,
  output logic [2:0]       release_count,

  output logic             emit_valid,
  output logic [1:0]       emit_nf,
  output logic [1:0]       emit_eew,
  output logic [15:0]      emit_enables,
  output logic [1:0]       emit_chunk,
  output logic [2:0]       emit_lane_chunk,
  output logic [POSITIONS-1:0] group_base
);

  // Groups not yet started hold at most TEMPS entries, two or more each,
  // and one more group can be in emission.
  localparam int GROUP_DEPTH = TEMPS / 2 + 1;
  localparam int COUNT_BITS  = $clog2(GROUP_DEPTH + 1);
  localparam int ENTRY_WIDTH = 21;

  // ==========================================================================
  // Group queue
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0]  entry [GROUP_DEPTH];
  logic [ENTRY_WIDTH-1:0]  head_entry;
  logic [GROUP_DEPTH-1:0]  entry_clk;
  logic [GROUP_DEPTH-1:0]  write_pointer;
  logic [GROUP_DEPTH-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]   ready_count;
  logic                    head_index;
  logic [1:0]              slot;
  logic [1:0]              last_slot;
  logic                    group_done;
  logic [POSITIONS-1:0]    base_after_two;
  logic [POSITIONS-1:0]    base_after_four;

  for (genvar i = 0; i < GROUP_DEPTH; i++) begin : g_entry
    vsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (group_push && write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_nf, push_eew, push_enables, push_index};
    end

    assign entry[i] = stored;
  end

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < GROUP_DEPTH; i++) begin
      if (read_pointer[i]) begin
        head_entry = head_entry | entry[i];
      end
    end
  end

  assign emit_nf      = head_entry[20:19];
  assign emit_eew     = head_entry[18:17];
  assign emit_enables = head_entry[16:1];
  assign head_index   = head_entry[0];

  // ==========================================================================
  // Emission
  // ==========================================================================

  // A group is emitted once its last pair is in the temporaries, one chunk a
  // cycle without a gap, so its entries can be released at the first chunk.
  assign emit_valid    = ready_count != '0;
  assign last_slot     = emit_nf == 2'd1 ? 2'd1 : 2'd3;
  assign group_done    = emit_valid && slot == last_slot;
  assign release_valid = emit_valid && slot == 2'd0;
  assign release_count = emit_nf == 2'd1 ? 3'd2 : 3'd4;

  // Chunk order of the slot
  // lane_id is tied at the top. It is registered here so that its port delay
  // stays off the chunk select path.
  logic [1:0] lane_number;

  always_ff @(posedge clk) begin
    lane_number <= lane_id;
  end

  always_comb begin
    if (emit_nf == 2'd1) begin
      emit_chunk = {1'b0, slot[0] ^ lane_number[1]};
    end else begin
      emit_chunk = slot + lane_number;
    end
  end

  assign emit_lane_chunk = {emit_nf == 2'd3 && head_index, emit_chunk};

  // Group base moves on by the group size
  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      base_after_two[i]  = group_base[(i + POSITIONS - 2 / STEP) % POSITIONS];
      base_after_four[i] = group_base[(i + POSITIONS - 4 / STEP) % POSITIONS];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= GROUP_DEPTH'(1);
      read_pointer  <= GROUP_DEPTH'(1);
      ready_count   <= '0;
      slot          <= '0;
      group_base    <= POSITIONS'(1);
    end else begin
      if (group_push) begin
        write_pointer <= {write_pointer[GROUP_DEPTH-2:0], write_pointer[GROUP_DEPTH-1]};
      end
      if (group_done) begin
        read_pointer <= {read_pointer[GROUP_DEPTH-2:0], read_pointer[GROUP_DEPTH-1]};
        slot         <= '0;
        group_base   <= emit_nf == 2'd1 ? base_after_two : base_after_four;
      end else if (emit_valid) begin
        slot <= slot + 1'b1;
      end
      ready_count <= ready_count + COUNT_BITS'(group_written) - COUNT_BITS'(group_done);
    end
  end

endmodule
