// ----------------------------------------------------------------------------
// vsu_store_fifo.sv: store records between issue and line assembly
// ----------------------------------------------------------------------------
module vsu_store_fifo #(
  parameter int DEPTH      = 12,
  parameter int WIDTH      = 55,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  // One-hot pointers, so a depth that is not a power of two needs no
  // guard on the read select.
  logic [WIDTH-1:0] selected [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] next_read_select;

  assign next_read_select = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  // Pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      read_select <= next_read_select;
      count       <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, because a random power-up state
  // means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // No overflow or underflow
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_seen)
                   !(push && !pop && (count == COUNT_BITS'(DEPTH))) && !(pop && (count == '0)));
`endif

  // Storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    vsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign selected[e] = entry & {WIDTH{next_read_select[e]}};
  end

  // Head register
  // It is refreshed every cycle and so lags a push by one cycle. A record is
  // first used four cycles after its push, when its first chunks arrive.
  logic [WIDTH-1:0] next_head;

  always_comb begin
    next_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      next_head = next_head | selected[e];
    end
  end

  always_ff @(posedge clk) begin
    head_data <= next_head;
  end

endmodule
