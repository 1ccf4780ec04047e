// ----------------------------------------------------------------------------
// vsu_reset_xcheck_tb.sv: known control outputs after reset
// ----------------------------------------------------------------------------
module vsu_reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_PERIOD = 0.5;
  localparam real APB_HALF_PERIOD = 5.0;
  localparam int  RESET_EDGES     = 4;
  localparam int  APB_RESET_EDGES = 3;
  localparam int  IDLE_EDGES      = 40;
  localparam int  RUN_NS          = 400;
  localparam int  ERROR_LIMIT     = 10;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk     = 1'b0;
  logic apb_clk = 1'b0;

  always #(CLK_HALF_PERIOD) clk = ~clk;

  initial begin
    #3.3;
    forever begin
      #(APB_HALF_PERIOD);
      apb_clk = ~apb_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n         = 1'b0;
  logic         apb_rst_n     = 1'b0;
  logic         wb_even_valid = 1'b0;
  logic [5:0]   wb_even_idx   = '0;
  logic [511:0] wb_even_data  = '0;
  logic         wb_odd_valid  = 1'b0;
  logic [5:0]   wb_odd_idx    = '0;
  logic [511:0] wb_odd_data   = '0;
  logic         iss_valid     = 1'b0;
  logic [127:0] iss_desc      = '0;
  logic [63:0]  iss_mask      = '0;
  logic         iss_ready;
  logic         iss_read_done;
  logic         throttle;
  logic         st_valid;
  logic [47:0]  st_addr;
  logic [511:0] st_data;
  logic [63:0]  st_be;
  logic         st_credit     = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 1'b0;
  logic [20:0]  scan_in       = '0;
  logic [20:0]  scan_out;

  vsu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .wb_even_valid (wb_even_valid),
    .wb_even_idx   (wb_even_idx),
    .wb_even_data  (wb_even_data),
    .wb_odd_valid  (wb_odd_valid),
    .wb_odd_idx    (wb_odd_idx),
    .wb_odd_data   (wb_odd_data),
    .iss_valid     (iss_valid),
    .iss_desc      (iss_desc),
    .iss_mask      (iss_mask),
    .iss_ready     (iss_ready),
    .iss_read_done (iss_read_done),
    .throttle      (throttle),
    .st_valid      (st_valid),
    .st_addr       (st_addr),
    .st_data       (st_data),
    .st_be         (st_be),
    .st_credit     (st_credit),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Sampling and checks
  // ==========================================================================
  int edge_count      = 0;
  int first_low_edge  = -1;
  bit reset_released  = 1'b0;
  int apb_edge_count  = 0;
  int apb_first_low   = -1;
  int errors          = 0;
  int samples         = 0;
  int lines_seen      = 0;
  int apb_responses   = 0;

  function automatic void expect_known(string name, logic [511:0] value, int edge_number);
    samples++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $error("%s is unknown at edge %0d (%0.3f ns)", name, edge_number, $realtime);
      end
    end
  endfunction

  // Control outputs are the one-bit handshake and status outputs. A data
  // bus is judged only while its strobe is high (st_addr and st_be with
  // st_valid, apb_prdata with apb_pready). st_data is left out, because the
  // register copy is undefined after a reset.
  //
  // Outputs are read at the edge, before it updates them, as the receiver
  // samples them. Each is judged from the first edge at which the interface
  // defines it. With F the first and R the last edge that samples rst_n low:
  // iss_ready from edge F+1, st_valid and iss_read_done from edge R+1, and
  // apb_pready and apb_pslverr from the edge after the first low sample of
  // apb_rst_n. throttle has no reset. The sensor model presents its flag
  // after the first edge and throttle registers it at the second, so
  // throttle is judged from the third.
  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b1 && first_low_edge >= 0) begin
      reset_released = 1'b1;
    end

    if (edge_count >= 3) begin
      expect_known("throttle", throttle, edge_count);
    end

    if (first_low_edge >= 0) begin
      expect_known("iss_ready", iss_ready, edge_count);
    end

    if (reset_released) begin
      expect_known("st_valid", st_valid, edge_count);
      expect_known("iss_read_done", iss_read_done, edge_count);
      if (st_valid === 1'b1) begin
        lines_seen++;
        expect_known("st_addr", st_addr, edge_count);
        expect_known("st_be", st_be, edge_count);
      end
    end

    if (rst_n === 1'b0 && first_low_edge < 0) begin
      first_low_edge = edge_count;
    end
  end

  always @(posedge apb_clk) begin
    apb_edge_count++;

    if (apb_first_low >= 0) begin
      expect_known("apb_pready", apb_pready, apb_edge_count);
      expect_known("apb_pslverr", apb_pslverr, apb_edge_count);
      if (apb_pready === 1'b1) begin
        apb_responses++;
        expect_known("apb_prdata", apb_prdata, apb_edge_count);
      end
    end

    if (apb_rst_n === 1'b0 && apb_first_low < 0) begin
      apb_first_low = apb_edge_count;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic apb_read(logic [11:0] address);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Main domain: reset, idle, then one unit-stride store of register 0
  initial begin
    sensor_stimulus_pkg::droop_level = 1'b1;

    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;

    repeat (IDLE_EDGES / 2) @(negedge clk);
    sensor_stimulus_pkg::droop_level = 1'b0;
    repeat (IDLE_EDGES / 2) @(negedge clk);

    wb_even_valid = 1'b1;
    wb_even_idx   = 6'd0;
    wb_even_data  = {8{64'h0123_4567_89ab_cdef}};
    @(negedge clk);
    wb_even_valid = 1'b0;

    while (iss_ready !== 1'b1) begin
      @(negedge clk);
    end
    iss_valid       = 1'b1;
    iss_desc        = '0;
    iss_desc[47:0]  = 48'h0000_0000_1000;
    iss_desc[49:48] = 2'd0;
    iss_desc[51:50] = 2'd3;
    iss_desc[58:52] = 7'd8;
    iss_mask        = 64'hff;
    @(negedge clk);
    iss_valid = 1'b0;

    repeat (IDLE_EDGES) @(negedge clk);
  end

  // APB domain: reset, then reads of each register and an unmapped word
  initial begin
    repeat (APB_RESET_EDGES) @(negedge apb_clk);
    apb_rst_n = 1'b1;

    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h010);
    repeat (2) @(negedge apb_clk);
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin
    #(RUN_NS);
    if (lines_seen != 1) begin
      errors++;
      $error("expected one store line, saw %0d", lines_seen);
    end
    if (apb_responses != 4) begin
      errors++;
      $error("expected four APB responses, saw %0d", apb_responses);
    end
    $display("xcheck: %0d samples over %0d clk and %0d apb_clk edges, %0d errors",
             samples, edge_count, apb_edge_count, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
