// ----------------------------------------------------------------------------
// vsu_top.sv: Baghlan-VSU top level
// ----------------------------------------------------------------------------
module vsu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         wb_even_valid,
  input  logic [5:0]   wb_even_idx,
  input  logic [511:0] wb_even_data,
  input  logic         wb_odd_valid,
  input  logic [5:0]   wb_odd_idx,
  input  logic [511:0] wb_odd_data,

  input  logic         iss_valid,
  input  logic [127:0] iss_desc,
  input  logic [63:0]  iss_mask,
  output logic         iss_ready,
  output logic         iss_read_done,
  output logic         throttle,

  output logic         st_valid,
  output logic [47:0]  st_addr,
  output logic [511:0] st_data,
  output logic [63:0]  st_be,
  input  logic         st_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // Top chains are stitched after placement, so scan_in[20:16] is unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  localparam int QUEUE_LINES = 64;
  localparam int CMD_DEPTH   = 8;
  localparam int STORE_DEPTH = 12;
  localparam int CREDITS     = 16;
  localparam int COUNT_BITS  = $clog2(STORE_DEPTH + 1);
  localparam int RECORD_BITS = 2 + 4 + 1 + 42 + 6;

  // ==========================================================================
  // Reset distribution
  // ==========================================================================
  logic early_reset;
  logic core_reset;
  logic lane_reset_n;
  logic writeback_enable;

  vsu_reset_ctrl u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .early_reset      (early_reset),
    .core_reset       (core_reset),
    .lane_reset_n     (lane_reset_n),
    .writeback_enable (writeback_enable)
  );

  // ==========================================================================
  // Issue control
  // ==========================================================================
  logic                   cmd_valid;
  logic [1:0]             cmd_nf;
  logic [1:0]             cmd_eew;
  logic [6:0]             cmd_vl;
  logic [63:0]            cmd_mask;
  logic [55:0]            cmd_fields;
  logic                   lane_read_done;
  logic                   store_push;
  logic [RECORD_BITS-1:0] push_record;
  logic [RECORD_BITS-1:0] head_record;
  logic [COUNT_BITS-1:0]  store_count;
  logic                   store_pop;
  logic                   line_released;

  vsu_issue_ctrl #(
    .QUEUE_LINES (QUEUE_LINES),
    .CMD_DEPTH   (CMD_DEPTH),
    .STORE_DEPTH (STORE_DEPTH)
  ) u_issue (
    .clk                (clk),
    .early_reset        (early_reset),
    .core_reset         (core_reset),
    .iss_valid          (iss_valid),
    .iss_desc           (iss_desc),
    .iss_mask           (iss_mask),
    .iss_ready          (iss_ready),
    .iss_read_done      (iss_read_done),
    .cmd_valid          (cmd_valid),
    .cmd_nf             (cmd_nf),
    .cmd_eew            (cmd_eew),
    .cmd_vl             (cmd_vl),
    .cmd_mask           (cmd_mask),
    .cmd_fields         (cmd_fields),
    .lane_read_done     (lane_read_done),
    .store_push         (store_push),
    .store_nf           (push_record[54:53]),
    .store_data_lines   (push_record[52:49]),
    .store_extra_line   (push_record[48]),
    .store_line_address (push_record[47:6]),
    .store_offset       (push_record[5:0]),
    .store_count        (store_count),
    .line_released      (line_released)
  );

  vsu_store_fifo #(
    .DEPTH (STORE_DEPTH),
    .WIDTH (RECORD_BITS)
  ) u_store_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (store_push),
    .push_data  (push_record),
    .pop        (store_pop),
    .head_data  (head_record),
    .count      (store_count)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [3:0]   wb_even_lane_valid;
  logic [3:0]   wb_odd_lane_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]   chunk_valid;
  logic [511:0] chunk_data;
  logic [63:0]  chunk_enables;
  logic [3:0]   read_done;
  // verilator lint_on UNUSEDSIGNAL

  // Writebacks are ignored from the first low edge of rst_n to edge R+7.
  assign wb_even_lane_valid = {4{wb_even_valid && writeback_enable}};
  assign wb_odd_lane_valid  = {4{wb_odd_valid && writeback_enable}};

  vsu_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .lane_id       (2'd0),
    .wb_even_valid (wb_even_lane_valid[0]),
    .wb_even_idx   (wb_even_idx),
    .wb_even_data  (wb_even_data[127:0]),
    .wb_odd_valid  (wb_odd_lane_valid[0]),
    .wb_odd_idx    (wb_odd_idx),
    .wb_odd_data   (wb_odd_data[127:0]),
    .cmd_valid     (cmd_valid),
    .cmd_nf        (cmd_nf),
    .cmd_eew       (cmd_eew),
    .cmd_vl        (cmd_vl),
    .cmd_mask      (cmd_mask),
    .cmd_fields    (cmd_fields),
    .chk_valid     (chunk_valid[0]),
    .chk_data      (chunk_data[127:0]),
    .chk_be        (chunk_enables[15:0]),
    .chk_read_done (read_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  vsu_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .lane_id       (2'd1),
    .wb_even_valid (wb_even_lane_valid[1]),
    .wb_even_idx   (wb_even_idx),
    .wb_even_data  (wb_even_data[255:128]),
    .wb_odd_valid  (wb_odd_lane_valid[1]),
    .wb_odd_idx    (wb_odd_idx),
    .wb_odd_data   (wb_odd_data[255:128]),
    .cmd_valid     (cmd_valid),
    .cmd_nf        (cmd_nf),
    .cmd_eew       (cmd_eew),
    .cmd_vl        (cmd_vl),
    .cmd_mask      (cmd_mask),
    .cmd_fields    (cmd_fields),
    .chk_valid     (chunk_valid[1]),
    .chk_data      (chunk_data[255:128]),
    .chk_be        (chunk_enables[31:16]),
    .chk_read_done (read_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  vsu_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .lane_id       (2'd2),
    .wb_even_valid (wb_even_lane_valid[2]),
    .wb_even_idx   (wb_even_idx),
    .wb_even_data  (wb_even_data[383:256]),
    .wb_odd_valid  (wb_odd_lane_valid[2]),
    .wb_odd_idx    (wb_odd_idx),
    .wb_odd_data   (wb_odd_data[383:256]),
    .cmd_valid     (cmd_valid),
    .cmd_nf        (cmd_nf),
    .cmd_eew       (cmd_eew),
    .cmd_vl        (cmd_vl),
    .cmd_mask      (cmd_mask),
    .cmd_fields    (cmd_fields),
    .chk_valid     (chunk_valid[2]),
    .chk_data      (chunk_data[383:256]),
    .chk_be        (chunk_enables[47:32]),
    .chk_read_done (read_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  vsu_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .lane_id       (2'd3),
    .wb_even_valid (wb_even_lane_valid[3]),
    .wb_even_idx   (wb_even_idx),
    .wb_even_data  (wb_even_data[511:384]),
    .wb_odd_valid  (wb_odd_lane_valid[3]),
    .wb_odd_idx    (wb_odd_idx),
    .wb_odd_data   (wb_odd_data[511:384]),
    .cmd_valid     (cmd_valid),
    .cmd_nf        (cmd_nf),
    .cmd_eew       (cmd_eew),
    .cmd_vl        (cmd_vl),
    .cmd_mask      (cmd_mask),
    .cmd_fields    (cmd_fields),
    .chk_valid     (chunk_valid[3]),
    .chk_data      (chunk_data[511:384]),
    .chk_be        (chunk_enables[63:48]),
    .chk_read_done (read_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The lanes run in lockstep. Lane 1 sits next to the center region, so
  // its strobes stand for all four.
  assign lane_read_done = read_done[1];

  assign scan_out[20:16] = 5'd0;

  // ==========================================================================
  // Crossbar and line assembly
  // ==========================================================================
  logic [3:0]   column_valid;
  logic [7:0]   column_group;
  logic [63:0]  column_enables;
  logic         batch_done;
  logic         batch_half;
  logic [5:0]   base_row;
  logic [3:0]   column_write;
  logic [23:0]  column_row;
  logic [511:0] column_data;
  logic         line_write;
  logic [5:0]   line_row;
  logic [63:0]  line_enables;
  logic [63:0]  line_address_row;

  vsu_crossbar u_crossbar (
    .clk              (clk),
    .core_reset       (core_reset),
    .chunk_valid      (chunk_valid[1]),
    .chunk_data       (chunk_data),
    .chunk_enables    (chunk_enables),
    .store_nf         (head_record[54:53]),
    .store_data_lines (head_record[52:49]),
    .store_pop        (store_pop),
    .column_valid     (column_valid),
    .column_group     (column_group),
    .column_enables   (column_enables),
    .batch_done       (batch_done),
    .batch_half       (batch_half),
    .base_row         (base_row),
    .column_write     (column_write),
    .column_row       (column_row),
    .column_data      (column_data)
  );

  vsu_line_assembly u_assembly (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .column_valid       (column_valid),
    .column_group       (column_group),
    .column_enables     (column_enables),
    .batch_done         (batch_done),
    .batch_half         (batch_half),
    .base_row           (base_row),
    .store_nf           (head_record[54:53]),
    .store_data_lines   (head_record[52:49]),
    .store_extra_line   (head_record[48]),
    .store_line_address (head_record[47:6]),
    .store_offset       (head_record[5:0]),
    .line_write         (line_write),
    .line_row           (line_row),
    .line_enables       (line_enables),
    .line_address_row   (line_address_row)
  );

  // ==========================================================================
  // Store queue
  // ==========================================================================
  logic         read_enable;
  logic [5:0]   read_row;
  logic [511:0] read_data;
  logic [63:0]  read_enables;
  // Bits 63:52 of the address row are written as zero.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  read_address_row;
  // verilator lint_on UNUSEDSIGNAL

  vsu_store_queue u_queue (
    .clk              (clk),
    .column_write     (column_write),
    .column_row       (column_row),
    .column_data      (column_data),
    .line_write       (line_write),
    .line_row         (line_row),
    .line_enables     (line_enables),
    .line_address_row (line_address_row),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data        (read_data),
    .read_enables     (read_enables),
    .read_address_row (read_address_row)
  );

  // ==========================================================================
  // Rotator and store port
  // ==========================================================================
  vsu_line_output #(
    .CREDITS (CREDITS)
  ) u_output (
    .clk              (clk),
    .early_reset      (early_reset),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .line_write       (line_write),
    .line_row         (line_row),
    .line_released    (line_released),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data        (read_data),
    .read_enables     (read_enables),
    .read_address_row (read_address_row[51:0]),
    .st_valid         (st_valid),
    .st_addr          (st_addr),
    .st_data          (st_data),
    .st_be            (st_be),
    .st_credit        (st_credit)
  );

  // ==========================================================================
  // Sensor
  // ==========================================================================
  logic       sensor_en;
  logic [3:0] sensor_trim;
  logic       sensor_droop;
  logic [9:0] sensor_temp_code;
  logic [9:0] temp_hold;
  logic       temp_request;
  logic       temp_ack;
  logic [4:0] ctrl_hold;
  logic       ctrl_request;
  logic       ctrl_ack;
  logic       ctrl_stale;
  logic       apb_in_reset;
  logic       droop_sticky;
  logic       clear_request;
  logic       clear_ack;

  droop_temp_sensor u_sensor (
    .clk       (clk),
    .en        (sensor_en),
    .trim      (sensor_trim),
    .droop     (sensor_droop),
    .temp_code (sensor_temp_code)
  );

  vsu_sensor_if u_sensor_if (
    .clk              (clk),
    .core_reset       (core_reset),
    .sensor_en        (sensor_en),
    .sensor_trim      (sensor_trim),
    .sensor_droop     (sensor_droop),
    .sensor_temp_code (sensor_temp_code),
    .throttle         (throttle),
    .temp_hold        (temp_hold),
    .temp_request     (temp_request),
    .temp_ack         (temp_ack),
    .ctrl_hold        (ctrl_hold),
    .ctrl_request     (ctrl_request),
    .ctrl_ack         (ctrl_ack),
    .ctrl_stale       (ctrl_stale),
    .apb_in_reset     (apb_in_reset),
    .droop_sticky     (droop_sticky),
    .clear_request    (clear_request),
    .clear_ack        (clear_ack)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================
  vsu_apb_regs u_apb (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .temp_hold    (temp_hold),
    .temp_request (temp_request),
    .temp_ack     (temp_ack),
    .droop_flag   (throttle),
    .ctrl_hold    (ctrl_hold),
    .ctrl_request (ctrl_request),
    .ctrl_ack     (ctrl_ack),
    .ctrl_stale   (ctrl_stale),
    .apb_in_reset (apb_in_reset),
    .droop_sticky (droop_sticky),
    .clear_request (clear_request),
    .clear_ack    (clear_ack)
  );

endmodule
