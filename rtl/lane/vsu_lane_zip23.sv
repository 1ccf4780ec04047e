// ----------------------------------------------------------------------------
// vsu_lane_zip23.sv: zip stages 2 and 3 with chunk select
// ----------------------------------------------------------------------------
module vsu_lane_zip23 (
  input  logic              clk,
  input  logic [1:0]        next_nf,
  input  logic [1:0]        next_eew,
  input  logic [1:0]        next_chunk,
  input  logic [3:0][127:0] slot_data,
  output logic [127:0]      chunk_data
);

  // ==========================================================================
  // Byte sources
  // ==========================================================================

  // Returns {slot, slot byte} of chunk byte b. Stage 2 interleaves slots 2h
  // and 2h+1 in units of two elements into the 256-bit half h, which for
  // NF=4 is the lo (h=0) or hi (h=1) half, and for NF=8 holds fields 0 to 3
  // or 4 to 7 of one half. Stage 3 interleaves the two halves in units of
  // four elements. NF=2 takes the slots as they are.
  function automatic logic [5:0] source(input int nf, input int eew, input int chunk, input int b);
    int position;
    int half;

    if (nf == 1) begin
      return {2'(chunk & 1), 4'(b)};
    end
    if (nf == 2) begin
      half     = chunk >> 1;
      position = 16 * (chunk & 1) + b;
    end else begin
      position = 16 * chunk + b;
      half     = (position >> (eew + 2)) & 1;
      position = ((position >> (eew + 3)) << (eew + 2)) + (position & ((4 << eew) - 1));
    end
    return {2'(2 * half + ((position >> (eew + 1)) & 1)),
            4'(((position >> (eew + 2)) << (eew + 1)) + (position & ((2 << eew) - 1)))};
  endfunction

  function automatic bit reachable(input int b, input logic [5:0] slot_source);
    for (int nf = 1; nf < 4; nf++) begin
      for (int eew = 0; eew < 4; eew++) begin
        for (int chunk = 0; chunk < 4; chunk++) begin
          if (source(nf, eew, chunk, b) == slot_source) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Byte selects
  // ==========================================================================

  // The selects are decoded a cycle ahead from the next slot's command, so
  // the chunk mux is driven by flops. Only the byte sources that some NF,
  // element width and chunk can use get a select, up to 17 a byte.
  logic [7:0] term [16][4][16];

  for (genvar b = 0; b < 16; b++) begin : g_byte
    for (genvar p = 0; p < 4; p++) begin : g_slot
      for (genvar q = 0; q < 16; q++) begin : g_source
        if (reachable(b, {2'(p), 4'(q)})) begin : g_select
          logic select_next;
          logic selected;

          always_comb begin
            select_next = 1'b0;
            for (int nf = 1; nf < 4; nf++) begin
              for (int eew = 0; eew < 4; eew++) begin
                for (int chunk = 0; chunk < 4; chunk++) begin
                  if (source(nf, eew, chunk, b) == {2'(p), 4'(q)}) begin
                    select_next = select_next
                                | (next_nf == 2'(nf) && next_eew == 2'(eew) && next_chunk == 2'(chunk));
                  end
                end
              end
            end
          end

          always_ff @(posedge clk) begin
            selected <= select_next;
          end

          assign term[b][p][q] = selected ? slot_data[p][8 * q +: 8] : 8'h00;
        end else begin : g_none
          assign term[b][p][q] = 8'h00;
        end
      end
    end
  end

  // ==========================================================================
  // Chunk select
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      chunk_data[8 * b +: 8] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 16; q++) begin
          chunk_data[8 * b +: 8] = chunk_data[8 * b +: 8] | term[b][p][q];
        end
      end
    end
  end

endmodule
