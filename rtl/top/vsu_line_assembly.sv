// ----------------------------------------------------------------------------
// vsu_line_assembly.sv: byte-enable gathering and line row writes
// ----------------------------------------------------------------------------
module vsu_line_assembly (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [3:0]  column_valid,
  input  logic [7:0]  column_group,
  input  logic [63:0] column_enables,
  input  logic        batch_done,
  input  logic        batch_half,
  input  logic [5:0]  base_row,

  input  logic [1:0]  store_nf,
  input  logic [3:0]  store_data_lines,
  input  logic        store_extra_line,
  input  logic [41:0] store_line_address,
  input  logic [5:0]  store_offset,

  output logic        line_write,
  output logic [5:0]  line_row,
  output logic [63:0] line_enables,
  output logic [63:0] line_address_row
);

  // ==========================================================================
  // Byte-enable gathering
  // ==========================================================================
  // Four groups of one line each are open at a time. Every column of a line
  // is written exactly once before the batch that completes it, so the
  // groups need no clearing.
  logic [15:0] gathered [4][4];
  logic [63:0] complete_enables [4];

  for (genvar g = 0; g < 4; g++) begin : gen_group
    for (genvar c = 0; c < 4; c++) begin : gen_segment
      logic hit;

      assign hit = column_valid[c] && (column_group[2*c +: 2] == 2'(g));

      always_ff @(posedge clk) begin
        if (hit) begin
          gathered[g][c] <= column_enables[16*c +: 16];
        end
      end

      assign complete_enables[g][16*c +: 16] = hit ? column_enables[16*c +: 16] : gathered[g][c];
    end
  end

  // ==========================================================================
  // Completed lines of the batch
  // ==========================================================================
  logic [2:0] group_line [4];
  logic [3:0] group_complete;
  logic [2:0] complete_count;

  for (genvar g = 0; g < 4; g++) begin : gen_line
    logic group_used;

    always_comb begin
      case (store_nf)
        2'd0:    group_used = (g == 0);
        2'd1:    group_used = (g < 2);
        default: group_used = 1'b1;
      endcase
    end

    // Line index and completion
    assign group_line[g]     = (store_nf == 2'd3) ? {2'(g), batch_half} : 3'(g);
    assign group_complete[g] = batch_done && group_used && ({1'b0, group_line[g]} < store_data_lines);
  end

  // Valid groups always form a prefix, so the count is a plain sum.
  assign complete_count = 3'(group_complete[0]) + 3'(group_complete[1])
                        + 3'(group_complete[2]) + 3'(group_complete[3]);

  // ==========================================================================
  // Row write queue
  // ==========================================================================
  // A batch of n lines follows at least n slots after the previous one and
  // one row drains every cycle, so four entries never overflow.
  logic [121:0] entry_words [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  pending;

  for (genvar e = 0; e < 4; e++) begin : gen_entry
    logic [1:0]  group;
    logic        entry_clk;
    logic [5:0]  row;
    logic [63:0] enables;
    logic [2:0]  line;
    logic        extra;
    logic [41:0] address;
    logic [5:0]  offset;

    assign group = 2'(e) - write_index;

    vsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (3'(group) < complete_count),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row     <= base_row + {3'b000, group_line[group]};
      enables <= complete_enables[group];
      line    <= group_line[group];
      extra   <= store_extra_line && ({1'b0, group_line[group]} == store_data_lines - 4'd1);
      address <= store_line_address;
      offset  <= store_offset;
    end

    assign entry_words[e] = {row, enables, extra, line, offset, address};
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      pending     <= 3'd0;
    end else begin
      write_index <= write_index + complete_count[1:0];
      if (line_write) begin
        read_index <= read_index + 2'd1;
      end
      pending <= pending + complete_count - 3'(line_write);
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

  // Queue bound
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_seen)
                   ({1'b0, pending} + {1'b0, complete_count} - 4'(line_write) <= 4'd4));
`endif

  // ==========================================================================
  // Row write
  // ==========================================================================
  // The address row holds the store's first line address (41:0), the
  // offset (47:42), the data line index (50:48) and the extra line flag (51).
  logic [121:0] head_word;

  assign head_word        = entry_words[read_index];
  assign line_write       = (pending != 3'd0);
  assign line_row         = head_word[121:116];
  assign line_enables     = head_word[115:52];
  assign line_address_row = {12'd0, head_word[51:0]};

endmodule
