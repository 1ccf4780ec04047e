// ----------------------------------------------------------------------------
// vsu_lane_emit_control.sv: group queue and chunk slot order
// ----------------------------------------------------------------------------
module vsu_lane_emit_control #(
  parameter  int TEMPS     = 8,
  parameter  int WORDS     = 4,
  localparam int STEP      = TEMPS % 2 == 0 ? 2 : 1,
  localparam int POSITIONS = TEMPS / STEP
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0]                       lane_id,

  input  logic                             group_push,
  input  logic [1:0]                       push_nf,
  input  logic [1:0]                       push_eew,
  input  logic [15:0]                      push_enables,
  input  logic                             push_index,
  input  logic                             group_written,

  output logic                             release_valid,
  output logic [2:0]                       release_count,

  output logic                             emit_valid,
  output logic [1:0]                       emit_nf,
  output logic [1:0]                       emit_eew,
  output logic [15:0]                      emit_enables,
  output logic [2:0]                       emit_lane_chunk,

  output logic [1:0]                       next_nf,
  output logic [1:0]                       next_eew,
  output logic [1:0]                       next_chunk,
  output logic [3:0][WORDS-1:0][POSITIONS-1:0] slot_base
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
  logic [ENTRY_WIDTH-1:0]  queue_head;
  logic [ENTRY_WIDTH-1:0]  queue_next;
  logic [GROUP_DEPTH-1:0]  entry_clk;
  logic [GROUP_DEPTH-1:0]  write_pointer;
  logic [GROUP_DEPTH-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]   ready_count;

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

  // Head entry and the one after it
  always_comb begin
    queue_head = '0;
    queue_next = '0;
    for (int i = 0; i < GROUP_DEPTH; i++) begin
      if (read_pointer[i]) begin
        queue_head = queue_head | entry[i];
      end
      if (read_pointer[(i + GROUP_DEPTH - 1) % GROUP_DEPTH]) begin
        queue_next = queue_next | entry[i];
      end
    end
  end

  // ==========================================================================
  // Head copy
  // ==========================================================================

  // The head group is kept in a register of its own so that emission starts
  // from flops. It is reloaded from the queue in every idle cycle, because a
  // group can be pushed into the head position in the same cycle, and is
  // then correct from the second cycle after the push. A group is emitted
  // three cycles after its last read at the earliest.
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] head_next;
  logic                   head_index;
  logic [1:0]             emit_chunk;
  logic [1:0]             slot;
  logic [1:0]             slot_next;
  logic [1:0]             last_slot;
  logic                   group_done;

  assign emit_valid    = ready_count != '0;
  assign last_slot     = emit_nf == 2'd1 ? 2'd1 : 2'd3;
  assign group_done    = emit_valid && slot == last_slot;

  always_comb begin
    if (group_done) begin
      head_next = queue_next;
    end else if (emit_valid) begin
      head_next = head;
    end else begin
      head_next = queue_head;
    end
  end

  assign emit_nf      = head[20:19];
  assign emit_eew     = head[18:17];
  assign emit_enables = head[16:1];
  assign head_index   = head[0];

`ifndef SYNTHESIS
  // Checks start after the first reset, because a random power-up state
  // means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Head copy check
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    emit_valid |-> head == queue_head);
`endif

  // ==========================================================================
  // Emission
  // ==========================================================================

  // A group is emitted once its last pair is in the temporaries, one chunk a
  // cycle without a gap, so its entries can be released at the first chunk.
  assign release_valid = emit_valid && slot == 2'd0;
  assign release_count = emit_nf == 2'd1 ? 3'd2 : 3'd4;

  always_comb begin
    if (group_done) begin
      slot_next = '0;
    end else if (emit_valid) begin
      slot_next = slot + 1'b1;
    end else begin
      slot_next = slot;
    end
  end

  // lane_id is tied at the top. It is registered here so that its port delay
  // stays off the chunk select path.
  logic [1:0] lane_number;

  always_ff @(posedge clk) begin
    lane_number <= lane_id;
  end

  // Chunk order of the next slot
  assign next_nf  = head_next[20:19];
  assign next_eew = head_next[18:17];

  always_comb begin
    if (next_nf == 2'd1) begin
      next_chunk = {1'b0, slot_next[0] ^ lane_number[1]};
    end else begin
      next_chunk = slot_next + lane_number;
    end
  end

  assign emit_lane_chunk = {emit_nf == 2'd3 && head_index, emit_chunk};

  // ==========================================================================
  // Group base
  // ==========================================================================

  // group_base is one-hot over the group start positions. Every slot and
  // every WORDS-th of the temporaries gets its own copy, which keeps the
  // fanout of each select to a few bytes.
  logic [POSITIONS-1:0] group_base;
  logic [POSITIONS-1:0] base_next;
  logic [POSITIONS-1:0] base_after_two;
  logic [POSITIONS-1:0] base_after_four;

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      base_after_two[i]  = group_base[(i + POSITIONS - 2 / STEP) % POSITIONS];
      base_after_four[i] = group_base[(i + POSITIONS - 4 / STEP) % POSITIONS];
    end
  end

  always_comb begin
    if (!group_done) begin
      base_next = group_base;
    end else if (emit_nf == 2'd1) begin
      base_next = base_after_two;
    end else begin
      base_next = base_after_four;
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
      head          <= '0;
      slot          <= '0;
      emit_chunk    <= '0;
      group_base    <= POSITIONS'(1);
    end else begin
      if (group_push) begin
        write_pointer <= {write_pointer[GROUP_DEPTH-2:0], write_pointer[GROUP_DEPTH-1]};
      end
      if (group_done) begin
        read_pointer <= {read_pointer[GROUP_DEPTH-2:0], read_pointer[GROUP_DEPTH-1]};
      end
      ready_count <= ready_count + COUNT_BITS'(group_written) - COUNT_BITS'(group_done);
      head        <= head_next;
      slot        <= slot_next;
      emit_chunk  <= next_chunk;
      group_base  <= base_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (reset) begin
          slot_base[p][w] <= POSITIONS'(1);
        end else begin
          slot_base[p][w] <= base_next;
        end
      end
    end
  end

endmodule
