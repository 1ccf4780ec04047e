// ----------------------------------------------------------------------------
// vsu_lane_zip23.sv: zip stages 2 and 3 with chunk select
// ----------------------------------------------------------------------------
module vsu_lane_zip23 (
  input  logic [3:0][127:0] slot_data,
  input  logic [1:0]        nf,
  input  logic [1:0]        eew,
  input  logic [1:0]        chunk,
  output logic [127:0]      chunk_data
);

  // ==========================================================================
  // Stage 2, twice the element width
  // ==========================================================================

  // quad[h] holds four fields: slots 2h and 2h+1 interleaved in units of two
  // elements. For NF=4 these are the lo (h=0) and hi (h=1) halves, for NF=8
  // fields 0 to 3 and 4 to 7 of one half.
  logic [1:0][255:0] quad [4];

  always_comb begin
    for (int width = 0; width < 4; width++) begin
      for (int h = 0; h < 2; h++) begin
        for (int b = 0; b < 32; b++) begin
          quad[width][h][8 * b +: 8] =
            slot_data[2 * h + ((b >> (width + 1)) & 1)]
                     [8 * (((b >> (width + 2)) << (width + 1)) + (b & ((2 << width) - 1))) +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 3, four times the element width
  // ==========================================================================

  logic [511:0] octet [4];

  always_comb begin
    for (int width = 0; width < 4; width++) begin
      for (int b = 0; b < 64; b++) begin
        octet[width][8 * b +: 8] =
          quad[width][(b >> (width + 2)) & 1]
                     [8 * (((b >> (width + 3)) << (width + 2)) + (b & ((4 << width) - 1))) +: 8];
      end
    end
  end

  // ==========================================================================
  // Chunk select
  // ==========================================================================

  always_comb begin
    case (nf)
      2'd1: begin
        chunk_data = slot_data[{1'b0, chunk[0]}];
      end
      2'd2: begin
        chunk_data = quad[eew][chunk[1]][128 * chunk[0] +: 128];
      end
      default: begin
        chunk_data = octet[eew][128 * chunk +: 128];
      end
    endcase
  end

endmodule
