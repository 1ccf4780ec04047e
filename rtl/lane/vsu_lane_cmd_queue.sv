// ----------------------------------------------------------------------------
// vsu_lane_cmd_queue.sv: command head register and queue
// ----------------------------------------------------------------------------
module vsu_lane_cmd_queue #(
  parameter int CMD_DEPTH = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [1:0]      lane_id,

  input  logic            cmd_valid,
  input  logic [1:0]      cmd_nf,
  input  logic [1:0]      cmd_eew,
  input  logic [6:0]      cmd_vl,
  input  logic [63:0]     cmd_mask,
  input  logic [55:0]     cmd_fields,

  output logic            head_valid,
  output logic            head_unit,
  output logic [1:0]      head_nf,
  output logic [1:0]      head_eew,
  output logic [15:0]     head_enables,
  output logic [3:0]      pair_split,
  output logic [3:0]      pair_first_bank,
  output logic [3:0][1:0] pair_bank_reads,
  output logic [3:0][5:0] pair_even_addr,
  output logic [3:0][5:0] pair_odd_addr,
  output logic [3:0][5:0] pair_second_addr,
  input  logic            head_done
);

  // The head register holds one command, so the queue behind it needs one
  // entry less than the commands that the top may have outstanding.
  localparam int QUEUE_DEPTH = CMD_DEPTH - 1;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_WIDTH = 76;

  // ==========================================================================
  // Element enables of the lane slice
  // ==========================================================================

  // Only the lane's own elements are kept, 16 >> eew of them, so the queue
  // holds 16 enable bits instead of the mask and the vector length.
  logic [63:0] live;
  logic [15:0] enables;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      live[i] = cmd_mask[i] && (7'(i) < cmd_vl);
    end
  end

  always_comb begin
    enables = '0;
    case (cmd_eew)
      2'd0: begin
        for (int e = 0; e < 16; e++) begin
          enables[e] = live[{lane_id, 4'(e)}];
        end
      end
      2'd1: begin
        for (int e = 0; e < 8; e++) begin
          enables[e] = live[{1'b0, lane_id, 3'(e)}];
        end
      end
      2'd2: begin
        for (int e = 0; e < 4; e++) begin
          enables[e] = live[{2'b0, lane_id, 2'(e)}];
        end
      end
      default: begin
        for (int e = 0; e < 2; e++) begin
          enables[e] = live[{3'b0, lane_id, 1'(e)}];
        end
      end
    endcase
  end

  logic [ENTRY_WIDTH-1:0] incoming;

  assign incoming = {cmd_nf, cmd_eew, enables, cmd_fields};

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] entry [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0]  count;
  logic                   empty;
  logic                   head_free;
  logic                   push;
  logic                   pop;

  assign empty     = count == '0;
  assign head_free = !head_valid || head_done;

  // A command goes straight to the head register when nothing waits for it
  assign push = cmd_valid && !(head_free && empty);
  assign pop  = head_free && !empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= QUEUE_DEPTH'(1);
      read_pointer  <= QUEUE_DEPTH'(1);
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] stored;

    vsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, because a random power-up state
  // means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Overflow check
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(push && !pop && count == COUNT_BITS'(QUEUE_DEPTH)));
`endif

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_pointer[i]) begin
        queue_head = queue_head | entry[i];
      end
    end
  end

  // ==========================================================================
  // Pair decode
  // ==========================================================================

  // Each field pair is decoded into its SRAM reads as the command enters the
  // head register, so the read addresses leave registers through a short
  // pair select. A unit-stride command reads field 0 from both halves of its
  // bank, and a pair with both fields in one bank is split over two reads.
  logic [ENTRY_WIDTH-1:0] load_entry;
  logic [55:0]            load_fields;
  logic                   load_unit;
  logic [3:0]             load_split;
  logic [3:0]             load_first_bank;
  logic [3:0][1:0]        load_bank_reads;
  logic [3:0][5:0]        load_even_addr;
  logic [3:0][5:0]        load_odd_addr;
  logic [3:0][5:0]        load_second_addr;

  assign load_entry  = empty ? incoming : queue_head;
  assign load_fields = load_entry[55:0];
  assign load_unit   = load_entry[75:74] == 2'd0;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [6:0] first_reg;
      logic [6:0] second_reg;
      logic       single;

      first_reg  = load_fields[14 * j +: 7];
      second_reg = load_fields[14 * j + 7 +: 7];
      single     = load_unit || first_reg[0] == second_reg[0];

      load_split[j]       = !load_unit && first_reg[0] == second_reg[0];
      load_first_bank[j]  = first_reg[0];
      load_bank_reads[j]  = single ? {first_reg[0], !first_reg[0]} : 2'b11;
      load_second_addr[j] = second_reg[6:1];
      if (single) begin
        load_even_addr[j] = first_reg[6:1];
        load_odd_addr[j]  = first_reg[6:1];
      end else if (first_reg[0]) begin
        load_even_addr[j] = second_reg[6:1];
        load_odd_addr[j]  = first_reg[6:1];
      end else begin
        load_even_addr[j] = first_reg[6:1];
        load_odd_addr[j]  = second_reg[6:1];
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic head_load;
  logic head_clk;

  assign head_load = head_free && (cmd_valid || !empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= cmd_valid || !empty;
    end
  end

  vsu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_unit        <= load_unit;
    head_nf          <= load_entry[75:74];
    head_eew         <= load_entry[73:72];
    head_enables     <= load_entry[71:56];
    pair_split       <= load_split;
    pair_first_bank  <= load_first_bank;
    pair_bank_reads  <= load_bank_reads;
    pair_even_addr   <= load_even_addr;
    pair_odd_addr    <= load_odd_addr;
    pair_second_addr <= load_second_addr;
  end

endmodule
