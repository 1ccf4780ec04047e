// ----------------------------------------------------------------------------
// vsu_byte_rotator.sv: 64-byte rotation of data and byte enables
// ----------------------------------------------------------------------------
module vsu_byte_rotator (
  input  logic [511:0] data_in,
  input  logic [63:0]  enables_in,
  input  logic [5:0]   offset,
  output logic [511:0] data_out,
  output logic [63:0]  enables_out
);

  // Byte b of the output is byte (b - offset) mod 64 of the input, and each
  // enable moves with its byte.
  logic [575:0] stage_in;
  logic [575:0] stage_out;

  for (genvar b = 0; b < 64; b++) begin : gen_input
    assign stage_in[9*b +: 9] = {enables_in[b], data_in[8*b +: 8]};
  end

  // Six power-of-two stages
  for (genvar k = 0; k < 6; k++) begin : gen_stage
    logic [575:0] moved_in;
    logic [575:0] moved_out;

    if (k == 0) begin : gen_first
      assign moved_in = stage_in;
    end else begin : gen_next
      assign moved_in = gen_stage[k-1].moved_out;
    end

    for (genvar b = 0; b < 64; b++) begin : gen_byte
      localparam int FROM = (b + 64 - (1 << k)) % 64;

      assign moved_out[9*b +: 9] = offset[k] ? moved_in[9*FROM +: 9] : moved_in[9*b +: 9];
    end
  end

  assign stage_out = gen_stage[5].moved_out;

  for (genvar b = 0; b < 64; b++) begin : gen_output
    assign data_out[8*b +: 8] = stage_out[9*b +: 8];
    assign enables_out[b]     = stage_out[9*b + 8];
  end

endmodule
