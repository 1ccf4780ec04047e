// ----------------------------------------------------------------------------
// vsu_lane_byte_enable.sv: chunk byte enables from element enables
// ----------------------------------------------------------------------------
module vsu_lane_byte_enable (
  input  logic [15:0] enables,
  input  logic [1:0]  nf,
  input  logic [1:0]  eew,
  input  logic [2:0]  lane_chunk,
  output logic [15:0] byte_enables
);

  // Byte b of chunk k is lane byte 16k+b, which belongs to lane element
  // (16k+b) / (NF * EB).
  logic [2:0] shift;

  assign shift = {1'b0, nf} + {1'b0, eew};

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_enables[b] = enables[4'({lane_chunk, 4'(b)} >> shift)];
    end
  end

endmodule
