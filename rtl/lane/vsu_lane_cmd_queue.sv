// ----------------------------------------------------------------------------
// vsu_lane_cmd_queue.sv: command flight register and queue
// ----------------------------------------------------------------------------
module vsu_lane_cmd_queue #(
  parameter int CMD_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  lane_id,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_nf,
  input  logic [1:0]  cmd_eew,
  input  logic [6:0]  cmd_vl,
  input  logic [63:0] cmd_mask,
  input  logic [55:0] cmd_fields,

  output logic        head_valid,
  output logic [1:0]  head_nf,
  output logic [1:0]  head_eew,
  output logic [15:0] head_enables,
  output logic [55:0] head_fields,
  input  logic        head_done
);

  localparam int COUNT_BITS  = $clog2(CMD_DEPTH + 1);
  localparam int ENTRY_WIDTH = 76;

  // ==========================================================================
  // Element enables of the lane slice
  // ==========================================================================

  // Only the lane's own elements are kept, 16 >> eew of them, so the flight
  // register and the queue hold 16 enable bits instead of the mask and the
  // vector length.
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

  // ==========================================================================
  // Flight register
  // ==========================================================================

  logic                   flight_valid;
  logic                   flight_clk;
  logic [ENTRY_WIDTH-1:0] flight_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= cmd_valid;
    end
  end

  vsu_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_entry <= {cmd_nf, cmd_eew, enables, cmd_fields};
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Pointers are one-hot, which keeps the head select short on the path
  // from the flight register to the SRAM read address.
  logic [ENTRY_WIDTH-1:0] entry [CMD_DEPTH];
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [CMD_DEPTH-1:0]   entry_clk;
  logic [CMD_DEPTH-1:0]   write_pointer;
  logic [CMD_DEPTH-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]  count;
  logic                   empty;
  logic                   push;
  logic                   pop;

  assign empty = count == '0;

  // A command that the sequencer finishes in its flight cycle is never queued
  assign push = flight_valid && !(empty && head_done);
  assign pop  = !empty && head_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= CMD_DEPTH'(1);
      read_pointer  <= CMD_DEPTH'(1);
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[CMD_DEPTH-2:0], write_pointer[CMD_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[CMD_DEPTH-2:0], read_pointer[CMD_DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] stored;

    vsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= flight_entry;
    end

    assign entry[i] = stored;
  end

  // Overflow check
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(push && !pop && count == COUNT_BITS'(CMD_DEPTH)));

  // Head or flight bypass
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      if (read_pointer[i]) begin
        head_entry = head_entry | entry[i];
      end
    end
    if (empty) begin
      head_entry = flight_entry;
    end
  end

  assign head_valid = !empty || flight_valid;

  assign head_nf      = head_entry[75:74];
  assign head_eew     = head_entry[73:72];
  assign head_enables = head_entry[71:56];
  assign head_fields  = head_entry[55:0];

endmodule
