// ----------------------------------------------------------------------------
// vsu_lane_temps.sv: ring of zipped-half temporaries
// ----------------------------------------------------------------------------
module vsu_lane_temps #(
  parameter  int TEMPS     = 8,
  localparam int STEP      = TEMPS % 2 == 0 ? 2 : 1,
  localparam int POSITIONS = TEMPS / STEP
) (
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     write,
  input  logic [$clog2(TEMPS)-1:0] write_entry,
  input  logic [127:0]             write_data,

  input  logic [POSITIONS-1:0]     group_base,
  output logic [3:0][127:0]        slot_data
);

  logic [127:0]     entry [TEMPS];
  logic [TEMPS-1:0] entry_clk;

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar e = 0; e < TEMPS; e++) begin : g_entry
    vsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_entry == $clog2(TEMPS)'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // ==========================================================================
  // Group slots
  // ==========================================================================

  // group_base is one-hot over the group start positions (STEP entries
  // apart), and slot p is entry start + p (mod TEMPS). With an even TEMPS
  // each slot sees only the entries of its own parity.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_data[p] = '0;
      for (int e = 0; e < TEMPS; e++) begin
        if ((e + TEMPS - p) % TEMPS % STEP == 0 && group_base[(e + TEMPS - p) % TEMPS / STEP]) begin
          slot_data[p] = slot_data[p] | entry[e];
        end
      end
    end
  end

endmodule
