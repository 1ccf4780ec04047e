// ----------------------------------------------------------------------------
// vsu_issue_ctrl.sv: issue register, line reservation, command broadcast
// ----------------------------------------------------------------------------
module vsu_issue_ctrl #(
  parameter int QUEUE_LINES = 64,
  parameter int CMD_DEPTH   = 8,
  parameter int STORE_DEPTH = 12,
  parameter int COUNT_BITS  = $clog2(STORE_DEPTH + 1)
) (
  input  logic         clk,
  input  logic         early_reset,
  input  logic         core_reset,

  input  logic         iss_valid,
  // Reserved descriptor bits are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] iss_desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]  iss_mask,
  output logic         iss_ready,
  output logic         iss_read_done,

  output logic         cmd_valid,
  output logic [1:0]   cmd_nf,
  output logic [1:0]   cmd_eew,
  output logic [6:0]   cmd_vl,
  output logic [63:0]  cmd_mask,
  output logic [55:0]  cmd_fields,
  input  logic         lane_read_done,

  output logic         store_push,
  output logic [1:0]   store_nf,
  output logic [3:0]   store_data_lines,
  output logic         store_extra_line,
  output logic [41:0]  store_line_address,
  output logic [5:0]   store_offset,
  input  logic [COUNT_BITS-1:0] store_count,

  input  logic         line_released
);

  localparam int MAX_LINES = 8;

  // ==========================================================================
  // Issue register
  // ==========================================================================
  logic        accept;
  logic        issue_valid;
  logic [47:0] issue_address;
  logic [1:0]  issue_nf;
  logic [1:0]  issue_eew;
  logic [6:0]  issue_vl;
  logic [55:0] issue_fields;
  logic [63:0] issue_mask;

  assign accept = iss_valid && iss_ready;

  always_ff @(posedge clk) begin
    if (early_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= iss_desc[47:0];
    issue_nf      <= iss_desc[49:48];
    issue_eew     <= iss_desc[51:50];
    issue_vl      <= iss_desc[58:52];
    issue_fields  <= iss_desc[119:64];
    issue_mask    <= iss_mask;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [9:0]  element_bytes;
  logic [12:0] total_bytes;
  logic [3:0]  field_count;
  logic [6:0]  whole_lines;
  logic [3:0]  data_lines;
  logic [6:0]  last_line_end;

  // Store size
  assign element_bytes = {3'b000, issue_vl} << issue_eew;
  assign total_bytes   = {3'b000, element_bytes} << issue_nf;
  assign whole_lines   = total_bytes[12:6] + 7'(total_bytes[5:0] != 6'd0);
  assign field_count   = 4'd1 << issue_nf;

  // A vl above VLMAX is outside the interface. Clamping to the field count
  // keeps the line accounting consistent with what the lanes emit.
  assign data_lines = (whole_lines > {3'b000, field_count}) ? field_count : whole_lines[3:0];

  // Extra carry line
  assign last_line_end = {1'b0, issue_address[5:0]} + {(total_bytes[5:0] == 6'd0), total_bytes[5:0]};

  // Store record
  assign store_push         = issue_valid;
  assign store_nf           = issue_nf;
  assign store_data_lines   = data_lines;
  assign store_extra_line   = (data_lines != 4'd0) && (last_line_end > 7'd64);
  assign store_line_address = issue_address[47:6];
  assign store_offset       = issue_address[5:0];

  // ==========================================================================
  // Command broadcast
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_nf     <= issue_nf;
    cmd_eew    <= issue_eew;
    cmd_vl     <= issue_vl;
    cmd_mask   <= issue_mask;
    cmd_fields <= issue_fields;
  end

  // ==========================================================================
  // Read release
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (early_reset || core_reset) begin
      iss_read_done <= 1'b0;
    end else begin
      iss_read_done <= lane_read_done;
    end
  end

  // ==========================================================================
  // Line and command slot accounting
  // ==========================================================================
  logic [6:0] free_lines;
  logic [3:0] lane_commands;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_lines <= 7'(QUEUE_LINES);
    end else begin
      free_lines <= free_lines - (issue_valid ? {3'b000, data_lines} : 7'd0) + {6'd0, line_released};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_commands <= 4'd0;
    end else begin
      lane_commands <= lane_commands + {3'b000, issue_valid} - {3'b000, iss_read_done};
    end
  end

  // ==========================================================================
  // Issue ready
  // ==========================================================================
  // Ready is a register, so it must leave room for the store in the issue
  // register, the one accepted at this edge and one more, each counted at
  // the largest size. room[k] holds when k + 1 more stores fit.
  logic [2:0] room;
  logic       room_without_accept;
  logic       room_with_accept;

  for (genvar k = 0; k < 3; k++) begin : gen_room
    assign room[k] = (free_lines >= 7'((k + 1) * MAX_LINES))
                  && ({1'b0, lane_commands} + 5'(k + 1) <= 5'(CMD_DEPTH))
                  && (32'(store_count) + k + 1 <= STORE_DEPTH);
  end

  assign room_without_accept = issue_valid ? room[1] : room[0];
  assign room_with_accept    = issue_valid ? room[2] : room[1];

  always_ff @(posedge clk) begin
    if (early_reset) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= accept ? room_with_accept : room_without_accept;
    end
  end

endmodule
