// ----------------------------------------------------------------------------
// vsu_lane_temps.sv: ring of zipped-half temporaries
// ----------------------------------------------------------------------------
module vsu_lane_temps #(
  parameter  int TEMPS     = 8,
  parameter  int WORDS     = 4,
  localparam int STEP      = TEMPS % 2 == 0 ? 2 : 1,
  localparam int POSITIONS = TEMPS / STEP,
  localparam int WORD_BITS = 128 / WORDS
) (
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  logic                                 write,
  input  logic [$clog2(TEMPS)-1:0]             write_entry,
  input  logic [127:0]                         write_data,

  input  logic [3:0][WORDS-1:0][POSITIONS-1:0] slot_base,
  output logic [3:0][127:0]                    slot_data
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

  // slot_base is one-hot over the group start positions (STEP entries
  // apart), and slot p is entry start + p (mod TEMPS). With an even TEMPS
  // each slot sees only the entries of its own parity. Every word of a slot
  // has its own copy of the select.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_data[p] = '0;
      for (int e = 0; e < TEMPS; e++) begin
        if ((e + TEMPS - p) % TEMPS % STEP == 0) begin
          for (int w = 0; w < WORDS; w++) begin
            if (slot_base[p][w][(e + TEMPS - p) % TEMPS / STEP]) begin
              slot_data[p][WORD_BITS * w +: WORD_BITS] = slot_data[p][WORD_BITS * w +: WORD_BITS]
                                                       | entry[e][WORD_BITS * w +: WORD_BITS];
            end
          end
        end
      end
    end
  end

endmodule
