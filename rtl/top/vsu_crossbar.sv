// ----------------------------------------------------------------------------
// vsu_crossbar.sv: lane chunk flight register and 4x4 column crossbar
// ----------------------------------------------------------------------------
module vsu_crossbar (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         chunk_valid,
  input  logic [511:0] chunk_data,
  input  logic [63:0]  chunk_enables,

  input  logic [1:0]   store_nf,
  input  logic [3:0]   store_data_lines,
  output logic         store_pop,

  output logic [3:0]   column_valid,
  output logic [7:0]   column_group,
  output logic [63:0]  column_enables,
  output logic         batch_done,
  output logic         batch_half,
  output logic [5:0]   base_row,

  output logic [3:0]   column_write,
  output logic [23:0]  column_row,
  output logic [511:0] column_data
);

  // ==========================================================================
  // Flight register
  // ==========================================================================
  logic         slot_valid;
  logic [511:0] slot_data;
  logic [63:0]  slot_enables;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_data    <= chunk_data;
    slot_enables <= chunk_enables;
  end

  // ==========================================================================
  // Slot count and store base row
  // ==========================================================================
  logic [2:0] slot;
  logic [2:0] last_slot;
  logic       store_last_slot;

  assign last_slot       = 3'((4'd1 << store_nf) - 4'd1);
  assign store_last_slot = (slot == last_slot);
  assign store_pop       = slot_valid && store_last_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot     <= 3'd0;
      base_row <= 6'd0;
    end else if (slot_valid) begin
      if (store_last_slot) begin
        slot     <= 3'd0;
        base_row <= base_row + {2'b00, store_data_lines};
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  // A batch is the set of lines that the current slot completes. For eight
  // fields, slots 3 and 7 each complete four lines.
  always_comb begin
    case (store_nf)
      2'd0:    batch_done = slot_valid;
      2'd1:    batch_done = slot_valid && slot[0];
      default: batch_done = slot_valid && (slot[1:0] == 2'd3);
    endcase
  end

  assign batch_half = slot[2];

  // ==========================================================================
  // Column select
  // ==========================================================================
  for (genvar c = 0; c < 4; c++) begin : gen_column
    localparam logic [1:0] COLUMN = 2'(c);

    logic [1:0] rotate_source;
    logic [1:0] source;
    logic [2:0] line;

    assign rotate_source = COLUMN - slot[1:0];

    // Source lane and line
    always_comb begin
      case (store_nf)
        2'd0: begin
          source = COLUMN;
          line   = 3'd0;
        end
        2'd1: begin
          source = {COLUMN[0] ^ slot[0], COLUMN[1]};
          line   = {2'b00, COLUMN[0] ^ slot[0]};
        end
        2'd2: begin
          source = rotate_source;
          line   = {1'b0, rotate_source};
        end
        default: begin
          source = rotate_source;
          line   = {rotate_source, slot[2]};
        end
      endcase
    end

    // Chunks past the store's last data line are dropped here.
    assign column_valid[c]          = slot_valid && ({1'b0, line} < store_data_lines);
    assign column_group[2*c +: 2]   = store_nf[1] ? source : line[1:0];
    assign column_enables[16*c +: 16] = slot_enables[16*source +: 16];

    // Column write register
    always_ff @(posedge clk) begin
      if (core_reset) begin
        column_write[c] <= 1'b0;
      end else begin
        column_write[c] <= column_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      column_row[6*c +: 6]    <= base_row + {3'b000, line};
      column_data[128*c +: 128] <= slot_data[128*source +: 128];
    end
  end

endmodule
