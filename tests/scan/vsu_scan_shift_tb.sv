// ----------------------------------------------------------------------------
// vsu_scan_shift_tb.sv: shift through every scan chain of a netlist
// ----------------------------------------------------------------------------
module vsu_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD  = 5.0;
  localparam int  EXTRA_EDGES  = 100;
  localparam int  REPORT_LIMIT = 4;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int SHIFT_EDGES = longest_chain() + EXTRA_EDGES;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   clk     = 1'b0;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  // Functional inputs are left open. With scan_en high every flop takes SI,
  // so their X never reaches a chain. Both top clocks shift together, since
  // no chain crosses between them.
`ifdef SCAN_TOP
  vsu_top dut (
    .clk      (clk),
    .apb_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  vsu_lane dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic [31:0] lfsr [CHAIN_COUNT];
  bit          sent [CHAIN_COUNT][$];
  int          early [CHAIN_COUNT];
  int          wrong [CHAIN_COUNT];
  int          errors = 0;

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // The bit presented before edge k is in the last flop after edge
  // k+L-1, so scan_out shows the power-up X of that flop until edge L.
  task automatic check_chain(int chain, int edge_number);
    int   length   = CHAIN_LENGTH[chain];
    logic observed = scan_out[chain];
    logic expected;

    if (edge_number < length) begin
      if (!$isunknown(observed)) begin
        early[chain]++;
        if (early[chain] <= REPORT_LIMIT) begin
          $display("chain %0d: known value %b after edge %0d, before the chain is full",
                   chain, observed, edge_number);
        end
      end
      return;
    end

    expected = sent[chain][edge_number - length] ^ CHAIN_INVERSIONS[chain][0];
    if (observed !== expected) begin
      wrong[chain]++;
      if (wrong[chain] <= REPORT_LIMIT) begin
        $display("chain %0d: scan_out %b after edge %0d, expected %b",
                 chain, observed, edge_number, expected);
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain]  = 32'h1234_5677 + 32'(chain) * 32'h9e37_79b9;
      early[chain] = 0;
      wrong[chain] = 0;
    end

    for (int edge_number = 1; edge_number <= SHIFT_EDGES; edge_number++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][edge_number - 1];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        check_chain(chain, edge_number);
      end
    end

    // Summary
    $display("%5s  %6s  %10s  %8s  %11s  %10s",
             "chain", "flops", "inversions", "polarity", "early known", "mismatches");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %6d  %10d  %8s  %11d  %10d", chain, CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain],
               CHAIN_INVERSIONS[chain][0] ? "inverted" : "true", early[chain], wrong[chain]);
      if (early[chain] + wrong[chain] > 0) begin
        errors++;
        $error("chain %0d does not shift as traced", chain);
      end
    end
    $display("%0d chains shifted over %0d edges, %0d failed", CHAIN_COUNT, SHIFT_EDGES, errors);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
