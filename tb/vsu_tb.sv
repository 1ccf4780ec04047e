// ----------------------------------------------------------------------------
// vsu_tb.sv: self-checking top-level testbench of vsu_top
// ----------------------------------------------------------------------------
module vsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vsu_model_pkg::*;
  import vsu_bench_pkg::*;

  localparam int    WATCHDOG_NS     = 100_000;
  localparam int    ERROR_LIMIT     = 20;
  localparam int    RANDOM_STORES   = 800;
  localparam int    LATENCY_TARGET  = 14;
  localparam int    DROOP_TARGET    = 2;
  localparam real   RATE_TARGET     = 1.0;
  localparam real   APB_HALF_PERIOD = 5.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB clock starts off a main-clock edge, as an unrelated clock would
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
  // Bench state
  // ==========================================================================
  typedef struct {
    int unsigned id;
    store_desc_t desc;
    int          accept_edge;
  } pending_store_t;

  vsu_model        model;
  bench_random     random;
  string           test_name             = "";
  int              seed                  = 1;
  int              errors                = 0;
  bit              finished              = 1'b0;

  // main reset plan, in edges at which rst_n is sampled low
  int              edge_count            = 0;
  int              reset_first           = 1;
  int              reset_last            = 10;
  int              last_low_edge         = -1000;
  bit              reset_seen            = 1'b0;
  int              resets_seen           = 0;
  int              outstanding_at_reset  = 0;

  // core: issue and writeback
  issue_item_t     issue_queue [$];
  bit              issue_taken           = 1'b0;
  bit              issue_started         = 1'b0;
  int              issue_gap_left        = 0;
  int              stores_pushed         = 0;
  writeback_item_t even_queue [$];
  writeback_item_t odd_queue [$];

  // accepted stores waiting for iss_read_done
  pending_store_t  read_pending [$];
  int              stores_accepted       = 0;
  int              pulses_seen           = 0;
  int              last_accept_edge      = -1;

  // writebacks around the read-done pulse
  bit              react_to_pulse        = 1'b0;
  int              react_writes [2]      = '{0, 0};
  writeback_item_t react_even [$];
  writeback_item_t react_odd [$];
  bit              early_write_armed     = 1'b0;
  int              early_write_number    = -1;
  int              allow_hazard_number   = -1;
  int              allow_hazard_edge     = -1;
  int              hazard_writes         = 0;

  // L1 line receiver
  int              outstanding           = 0;
  int              max_outstanding       = 0;
  int              credit_due [$];
  int              credit_delay_min      = 4;
  int              credit_delay_max      = 4;
  bit              credit_withhold       = 1'b0;
  bit              spurious_credits      = 1'b0;
  int              lines_seen            = 0;
  int              line_edges [$];
  longint          line_bytes [$];

  // latency and droop measurement
  bit              latency_request       = 1'b0;
  bit              latency_armed         = 1'b0;
  int              latency_accept        = 0;
  int              latency_result        = -1;
  logic            droop_sampled [2]     = '{1'b0, 1'b0};
  int              droop_rise_edge       = -1;
  int              droop_result          = -1;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("INFO stores=%0d pulses=%0d lines=%0d bytes_checked=%0d bytes_unknown=%0d",
             stores_accepted, pulses_seen, model.lines_checked, model.bytes_checked,
             model.bytes_unknown);
    $display("INFO hazard_writes=%0d either_bytes=%0d max_outstanding=%0d resets=%0d",
             hazard_writes, model.bytes_either, max_outstanding, resets_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail("watchdog expired");
    finish_run();
  end

  // ==========================================================================
  // Main-domain monitor
  // ==========================================================================
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    monitor_main();
  end

  function automatic void check_throttle();
    if (edge_count >= 3 && throttle !== droop_sampled[1]) begin
      fail($sformatf("throttle is %b, the droop flag two edges earlier was %b", throttle,
                     droop_sampled[1]));
    end
    if (droop_rise_edge >= 0 && edge_count > droop_rise_edge && throttle === 1'b1) begin
      droop_result    = edge_count - droop_rise_edge;
      droop_rise_edge = -1;
    end
    droop_sampled[1] = droop_sampled[0];
    droop_sampled[0] = sensor_stimulus_pkg::droop_level;
  endfunction

  function automatic void main_reset_edge();
    if (last_low_edge != edge_count - 1) begin
      resets_seen++;
    end else if (reset_seen && iss_ready !== 1'b0) begin
      fail("iss_ready high during main reset");
    end
    reset_seen           = 1'b1;
    last_low_edge        = edge_count;
    outstanding_at_reset = outstanding;

    // Both ends of the store link and the core restart
    model.reset();
    read_pending.delete();
    credit_due.delete();
    outstanding   = 0;
    issue_queue.delete();
    issue_taken   = 1'b0;
    issue_started = 1'b0;
    even_queue.delete();
    odd_queue.delete();
    react_even.delete();
    react_odd.delete();
    early_write_armed = 1'b0;
    latency_armed     = 1'b0;
  endfunction

  function automatic void take_writeback(int number, logic [511:0] value);
    foreach (read_pending[s]) begin
      if (!uses_register(read_pending[s].desc, number)) begin
        continue;
      end
      if (number == allow_hazard_number && edge_count == allow_hazard_edge) begin
        model.late_writeback(read_pending[s].id, number, value);
        hazard_writes++;
      end else begin
        fail($sformatf("core wrote v%0d before the read-done pulse of store %0d (%s)", number,
                       read_pending[s].id, describe(read_pending[s].desc)));
      end
    end
    model.writeback(number, value);
  endfunction

  function automatic void take_line();
    string  message;
    longint enabled;
    outstanding++;
    if (outstanding > max_outstanding) begin
      max_outstanding = outstanding;
    end
    if (outstanding > CREDITS) begin
      fail($sformatf("line presented with %0d lines outstanding against %0d credits",
                     outstanding, CREDITS));
    end
    if ($isunknown({st_addr, st_be})) begin
      fail("st_addr or st_be unknown with st_valid high");
    end
    if (!model.check_line(st_addr, st_be, st_data, message)) begin
      fail(message);
    end

    enabled = 0;
    for (int b = 0; b < 64; b++) begin
      enabled += st_be[b];
    end
    lines_seen++;
    line_edges.push_back(edge_count);
    line_bytes.push_back(enabled);

    if (latency_armed) begin
      latency_result = edge_count - 1 - latency_accept;
      latency_armed  = 1'b0;
    end
    credit_due.push_back(edge_count - 1 + random.range(credit_delay_min, credit_delay_max));
  endfunction

  function automatic void take_issue();
    pending_store_t entry;
    entry.desc        = store_desc_t'(iss_desc);
    entry.id          = model.accept(entry.desc, iss_mask);
    entry.accept_edge = edge_count;
    read_pending.push_back(entry);
    stores_accepted++;
    last_accept_edge = edge_count;
    issue_taken      = 1'b1;

    if (issue_queue.size() > 0 && issue_queue[0].early_write) begin
      early_write_armed  = 1'b1;
      early_write_number = field_register(entry.desc, 0);
    end
    if (latency_request) begin
      latency_request = 1'b0;
      latency_armed   = 1'b1;
      latency_accept  = edge_count;
    end
  endfunction

  function automatic void monitor_main();
    int since;
    check_throttle();

    if (rst_n !== 1'b1) begin
      main_reset_edge();
      return;
    end
    if (!reset_seen) begin
      return;
    end
    since = edge_count - last_low_edge;

    if ($isunknown({iss_ready, iss_read_done, st_valid})) begin
      fail($sformatf("control output unknown after reset: iss_ready=%b iss_read_done=%b st_valid=%b",
                     iss_ready, iss_read_done, st_valid));
    end
    if (since < RESET_EDGES && iss_ready !== 1'b0) begin
      fail($sformatf("iss_ready high at edge R+%0d of a main reset", since));
    end
    if (since == RESET_EDGES && iss_ready !== 1'b1) begin
      fail("iss_ready low at edge R+8 with the block empty");
    end

    // Pulses first, since a writeback may land in the pulse's own cycle
    if (iss_read_done === 1'b1) begin
      if (read_pending.size() == 0) begin
        fail("iss_read_done pulse with no accepted store waiting for it");
      end else begin
        void'(read_pending.pop_front());
        pulses_seen++;
      end
    end

    if (since >= RESET_EDGES) begin
      if (wb_even_valid) begin
        take_writeback(2 * int'(wb_even_idx), wb_even_data);
      end
      if (wb_odd_valid) begin
        take_writeback(2 * int'(wb_odd_idx) + 1, wb_odd_data);
      end
    end

    if (st_valid === 1'b1) begin
      take_line();
    end

    if (st_credit && since >= RESET_EDGES) begin
      outstanding--;
    end

    if (iss_valid && iss_ready === 1'b1 && since >= RESET_EDGES) begin
      take_issue();
    end
  endfunction

  // ==========================================================================
  // Main-domain drivers
  // ==========================================================================
  always @(negedge clk) begin
    drive_main();
  end

  function automatic bit in_reset(int edge_number);
    return edge_number >= reset_first && edge_number <= reset_last;
  endfunction

  function automatic bit in_reset_hold(int edge_number);
    return edge_number >= reset_first && edge_number < reset_last + RESET_EDGES;
  endfunction

  // The core holds a writeback while an accepted store that reads the
  // register has not had its pulse. A pulse high now lands at the next edge.
  function automatic bit write_blocked(int number);
    foreach (read_pending[s]) begin
      if (s == 0 && iss_read_done === 1'b1) begin
        continue;
      end
      if (uses_register(read_pending[s].desc, number)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drive_even(int number, logic [511:0] value);
    wb_even_valid = 1'b1;
    wb_even_idx   = number[6:1];
    wb_even_data  = value;
  endfunction

  function automatic void drive_odd(int number, logic [511:0] value);
    wb_odd_valid = 1'b1;
    wb_odd_idx   = number[6:1];
    wb_odd_data  = value;
  endfunction

  function automatic void drive_credit(int next);
    st_credit = 1'b0;
    if (spurious_credits && next >= reset_first && next < reset_last + RESET_EDGES) begin
      st_credit = 1'b1;
      return;
    end
    if (in_reset(next) || credit_withhold) begin
      return;
    end
    if (credit_due.size() > 0 && credit_due[0] <= next) begin
      st_credit = 1'b1;
      void'(credit_due.pop_front());
    end
  endfunction

  // Writes in the cycle of a store's pulse and in the cycle after. A
  // register that a younger accepted store also reads is left alone.
  function automatic void react_now();
    pending_store_t store;
    int             numbers [$];
    int             even_count;
    int             odd_count;
    if (!react_to_pulse || iss_read_done !== 1'b1 || read_pending.size() == 0) begin
      return;
    end
    store = read_pending[0];
    for (int field = 0; field < field_count(store.desc); field++) begin
      int number;
      bit repeated;
      number   = field_register(store.desc, (field + int'(store.id)) % field_count(store.desc));
      repeated = 1'b0;
      foreach (numbers[n]) begin
        repeated |= numbers[n] == number;
      end
      if (!repeated) begin
        numbers.push_back(number);
      end
    end

    even_count = 0;
    odd_count  = 0;
    foreach (numbers[n]) begin
      writeback_item_t item;
      bit              younger;
      item.number = numbers[n];
      item.value  = random.wide();
      younger     = 1'b0;
      for (int s = 1; s < read_pending.size(); s++) begin
        younger |= uses_register(read_pending[s].desc, item.number);
      end
      if (younger) begin
        continue;
      end
      if (item.number % 2 == 0) begin
        if (even_count == 0) begin
          drive_even(item.number, item.value);
          react_writes[0]++;
        end else if (even_count == 1) begin
          react_even.push_back(item);
        end
        even_count++;
      end else begin
        if (odd_count == 0) begin
          drive_odd(item.number, item.value);
          react_writes[0]++;
        end else if (odd_count == 1) begin
          react_odd.push_back(item);
        end
        odd_count++;
      end
    end
  endfunction

  function automatic void drive_writebacks(int next);
    wb_even_valid = 1'b0;
    wb_odd_valid  = 1'b0;
    wb_even_idx   = random.below(64);
    wb_odd_idx    = random.below(64);
    wb_even_data  = random.wide();
    wb_odd_data   = random.wide();
    if (in_reset_hold(next)) begin
      return;
    end

    // Cycle after a pulse
    if (react_even.size() > 0) begin
      writeback_item_t item;
      item = react_even.pop_front();
      if (!write_blocked(item.number)) begin
        drive_even(item.number, item.value);
        react_writes[1]++;
      end
    end
    if (react_odd.size() > 0) begin
      writeback_item_t item;
      item = react_odd.pop_front();
      if (!write_blocked(item.number)) begin
        drive_odd(item.number, item.value);
        react_writes[1]++;
      end
    end

    react_now();

    // Deliberate write before the pulse, in the cycle after the accept
    if (early_write_armed) begin
      early_write_armed   = 1'b0;
      allow_hazard_number = early_write_number;
      allow_hazard_edge   = next;
      if (early_write_number % 2 == 0) begin
        drive_even(early_write_number, random.wide());
      end else begin
        drive_odd(early_write_number, random.wide());
      end
    end

    if (!wb_even_valid && even_queue.size() > 0 && !write_blocked(even_queue[0].number)) begin
      writeback_item_t item;
      item = even_queue.pop_front();
      drive_even(item.number, item.value);
    end
    if (!wb_odd_valid && odd_queue.size() > 0 && !write_blocked(odd_queue[0].number)) begin
      writeback_item_t item;
      item = odd_queue.pop_front();
      drive_odd(item.number, item.value);
    end
  endfunction

  function automatic void drive_issue(int next);
    if (issue_taken) begin
      void'(issue_queue.pop_front());
      issue_taken   = 1'b0;
      issue_started = 1'b0;
    end
    iss_valid = 1'b0;
    iss_desc  = {random.word(), random.word()};
    iss_mask  = random.word();

    // The core shares the main reset, so it offers nothing while rst_n is low
    if (in_reset(next) || issue_queue.size() == 0) begin
      return;
    end
    if (!issue_started) begin
      issue_started  = 1'b1;
      issue_gap_left = issue_queue[0].gap;
    end
    if (issue_gap_left > 0) begin
      issue_gap_left--;
      return;
    end
    if (issue_queue[0].after_pulses >= 0 && pulses_seen < issue_queue[0].after_pulses) begin
      return;
    end
    iss_valid = 1'b1;
    iss_desc  = issue_queue[0].desc;
    iss_mask  = issue_queue[0].mask;
  endfunction

  function automatic void drive_main();
    int next;
    next  = edge_count + 1;
    rst_n = !in_reset(next);
    drive_credit(next);
    drive_writebacks(next);
    drive_issue(next);
  endfunction

  // ==========================================================================
  // APB domain
  // ==========================================================================
  int          apb_edge          = 0;
  int          apb_reset_first   = 1;
  int          apb_reset_last    = 3;
  int          apb_last_low      = -1000;
  bit          apb_reset_seen    = 1'b0;
  bit          apb_done          = 1'b0;
  logic [31:0] apb_rdata_sample  = '0;
  logic        apb_slverr_sample = 1'b0;

  always @(posedge apb_clk) begin
    apb_edge = apb_edge + 1;
    apb_done = 1'b0;
    if (apb_rst_n !== 1'b1) begin
      if (apb_last_low == apb_edge - 1 && apb_psel && apb_penable && apb_pready !== 1'b0) begin
        fail("apb_pready high during APB reset");
      end
      apb_last_low   = apb_edge;
      apb_reset_seen = 1'b1;
    end else if (apb_reset_seen && apb_psel && apb_penable) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail("apb_pready or apb_pslverr unknown in an access phase");
      end
      apb_done          = apb_pready === 1'b1;
      apb_rdata_sample  = apb_prdata;
      apb_slverr_sample = apb_pslverr;
    end
  end

  always @(negedge apb_clk) begin
    apb_rst_n = !(apb_edge + 1 >= apb_reset_first && apb_edge + 1 <= apb_reset_last);
  end

  // One transfer, setup then access. Outside a reset the access must
  // complete at its first edge. A master that is given more access edges
  // drops the transfer after them.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] value, output logic [31:0] rdata,
                              output logic slverr, output bit done, input int access_edges = 1);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? value : 32'(random.word());
    @(negedge apb_clk);
    apb_penable = 1'b1;
    done        = 1'b0;
    for (int access = 0; access < access_edges && !done; access++) begin
      @(negedge apb_clk);
      done = apb_done;
    end
    if (!done && access_edges == 1) begin
      fail($sformatf("APB %s of 0x%03h did not complete in its access phase",
                     write ? "write" : "read", address));
    end
    rdata       = apb_rdata_sample;
    slverr      = apb_slverr_sample;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata  = 32'(random.word());
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                           input bit error_expected = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    bit          done;
    apb_transfer(1'b1, address, value, rdata, slverr, done);
    if (slverr !== error_expected) begin
      fail($sformatf("APB write of 0x%03h: apb_pslverr %b, expected %b", address, slverr,
                     error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
                          input bit error_expected = 1'b0);
    logic slverr;
    bit   done;
    apb_transfer(1'b0, address, '0, rdata, slverr, done);
    if (slverr !== error_expected) begin
      fail($sformatf("APB read of 0x%03h: apb_pslverr %b, expected %b", address, slverr,
                     error_expected));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input bit error_expected = 1'b0);
    logic [31:0] rdata;
    apb_read(address, rdata, error_expected);
    if (rdata !== expected) begin
      fail($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h", address, rdata,
                     expected));
    end
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(int target);
    while (edge_count < target) begin
      @(negedge clk);
    end
  endtask

  function automatic bit idle();
    return issue_queue.size() == 0 && !iss_valid && model.pending_lines() == 0 &&
           read_pending.size() == 0 && even_queue.size() == 0 && odd_queue.size() == 0 &&
           react_even.size() == 0 && react_odd.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 4000);
    int start;
    start = edge_count;
    while (!idle() && edge_count - start < limit) begin
      @(negedge clk);
    end
    if (!idle()) begin
      fail($sformatf({"block not idle after %0d cycles: %0d stores to offer, %0d lines ",
                      "expected, %0d read-done pulses missing"},
                     limit, issue_queue.size(), model.pending_lines(), read_pending.size()));
      if (model.pending_lines() > 0) begin
        $display("INFO next expected line: store %0d addr=0x%0h", model.expected[0].store_id,
                 model.expected[0].addr);
      end
    end
    cycles(2);
  endtask

  task automatic wait_queue_below(int depth);
    while (issue_queue.size() >= depth) begin
      @(negedge clk);
    end
  endtask

  function automatic void push_store(store_desc_t desc, logic [63:0] mask, int gap = 0,
                                     int after_pulses = -1, bit early_write = 1'b0);
    issue_item_t item;

    // Reserved bits are ignored, so they carry noise
    desc.reserved_high = 8'(random.word());
    desc.reserved_low  = 5'(random.word());
    item              = make_item(desc, mask, gap);
    item.after_pulses = after_pulses;
    item.early_write  = early_write;
    issue_queue.push_back(item);
    stores_pushed++;
  endfunction

  function automatic void push_writeback(int number, logic [511:0] value);
    writeback_item_t item;
    item.number = number;
    item.value  = value;
    if (number % 2 == 0) begin
      even_queue.push_back(item);
    end else begin
      odd_queue.push_back(item);
    end
  endfunction

  task automatic init_registers();
    for (int number = 0; number < REGISTERS; number++) begin
      push_writeback(number, random.wide());
    end
    while (even_queue.size() > 0 || odd_queue.size() > 0) begin
      @(negedge clk);
    end
    cycles(2);
  endtask

  task automatic schedule_reset(int delay, int length);
    reset_first = edge_count + delay;
    reset_last  = reset_first + length - 1;
    wait_edge(reset_last);
  endtask

  function automatic void random_writebacks(int count);
    for (int w = 0; w < count; w++) begin
      push_writeback(random.below(REGISTERS), random.wide());
    end
  endfunction

  function automatic store_desc_t unit_store(logic [47:0] addr, int eew, int number);
    return make_desc(addr, 0, eew, 64 >> eew, pack_fields(number));
  endfunction

  function automatic store_desc_t random_store(logic [47:0] addr);
    int nf_code;
    int eew;
    int vl;
    nf_code = random.below(4);
    eew     = random.below(4);
    vl      = random.chance(50) ? 64 >> eew : random.range(1, 64 >> eew);
    return make_desc(addr, nf_code, eew, vl,
                     random.chance(50) ? alternating_fields(random, 1 << nf_code)
                                       : random_fields(random));
  endfunction

  function automatic real rate(int first, int last);
    if (last <= first || line_edges[last] == line_edges[first]) begin
      return 0.0;
    end
    return real'(last - first) / real'(line_edges[last] - line_edges[first]);
  endfunction

  function automatic real byte_rate(int first, int last);
    longint total;
    total = 0;
    for (int l = first + 1; l <= last; l++) begin
      total += line_bytes[l];
    end
    return real'(total) / real'(line_edges[last] - line_edges[first]);
  endfunction

  // Steady window of a stream, without the first and last eighth
  function automatic real stream_rate(int start, output int first, output int last);
    int count;
    count = line_edges.size() - start;
    first = start + count / 8;
    last  = line_edges.size() - 1 - count / 8;
    return rate(first, last);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained 8-field stores, fields alternating banks
  task automatic test_seg8_workload();
    int          start;
    int          first;
    int          last;
    real         result;
    logic [47:0] address;
    init_registers();
    credit_delay_min = 3;
    credit_delay_max = 8;
    start   = line_edges.size();
    address = 48'h0100_0000;
    for (int s = 0; s < 72; s++) begin
      int eew;
      eew = random.below(4);
      push_store(make_desc(address, 3, eew, 64 >> eew, alternating_fields(random, 8)),
                 random.chance(75) ? '1 : random.word());
      address += 512;
      if (s % 4 == 0) begin
        random_writebacks(6);
      end
    end
    wait_idle();
    result = stream_rate(start, first, last);
    $display("INFO seg8 window: lines %0d to %0d, edges %0d to %0d", first, last,
             line_edges[first], line_edges[last]);
    $display("FIGURE seg8_lines_per_cycle %0.3f", result);
    if (result < RATE_TARGET) begin
      fail($sformatf("seg8_lines_per_cycle %0.3f below %0.1f", result, RATE_TARGET));
    end
  endtask

  // Single-store latency, then a sustained aligned unit-stride stream
  task automatic test_unit_stream();
    int          start;
    int          first;
    int          last;
    int          worst;
    real         result;
    logic [47:0] address;
    init_registers();
    credit_delay_min = 3;
    credit_delay_max = 6;

    worst = 0;
    for (int eew = 0; eew < 4; eew++) begin
      latency_request = 1'b1;
      push_store(unit_store(48'h0000_2000 + 48'(64 * eew), eew, random.below(REGISTERS)), '1);
      wait_idle();
      $display("INFO unit latency eew=%0d: %0d cycles", eew, latency_result);
      if (latency_result < 0) begin
        fail("no line seen for the latency store");
      end
      worst = (latency_result > worst) ? latency_result : worst;
    end
    $display("FIGURE unit_latency_cycles %0d", worst);
    if (worst > LATENCY_TARGET) begin
      fail($sformatf("unit_latency_cycles %0d above %0d", worst, LATENCY_TARGET));
    end

    start   = line_edges.size();
    address = 48'h0020_0000;
    for (int s = 0; s < 400; s++) begin
      int eew;
      eew = random.below(4);
      push_store(unit_store(address, eew, random.below(REGISTERS)),
                 random.chance(80) ? '1 : random_mask(random));
      address += 64;
      if (s % 8 == 0) begin
        random_writebacks(4);
      end
    end
    wait_idle();
    result = stream_rate(start, first, last);
    $display("FIGURE unit_lines_per_cycle %0.3f", result);
    if (result < RATE_TARGET) begin
      fail($sformatf("unit_lines_per_cycle %0.3f below %0.1f", result, RATE_TARGET));
    end
  endtask

  // Field pairs in one bank, in every arrangement
  function automatic logic [55:0] conflict_fields(int pattern, int nf);
    logic [55:0] fields;
    int          base;
    fields = random_fields(random);
    base   = random.below(64);
    for (int field = 0; field < nf; field++) begin
      int number;
      case (pattern)
        0:       number = 2 * ((base + field) % 64);
        1:       number = 2 * ((base + field) % 64) + 1;
        2:       number = 2 * ((base + field) % 64) + ((field / 2) % 2);
        3:       number = 2 * ((base + field) % 64) + ((field + 1) % 2);
        4:       number = 2 * base;
        5:       number = 2 * ((base + field / 2) % 64) + (field % 2);
        6:       number = 2 * ((base + field) % 64) + (random.below(2));
        default: number = 2 * ((base + field) % 64) + ((field / 4) % 2);
      endcase
      fields[7*field +: 7] = number[6:0];
    end
    return fields;
  endfunction

  task automatic test_bank_conflict();
    logic [47:0] address;
    init_registers();
    credit_delay_min = 2;
    credit_delay_max = 6;
    address = 48'h0300_0000;
    for (int nf_code = 1; nf_code < 4; nf_code++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        for (int eew = 0; eew < 4; eew++) begin
          int vl;
          vl = (pattern == 6 && eew == 1) ? random.range(1, 64 >> eew) : 64 >> eew;
          push_store(make_desc(address, nf_code, eew, vl, conflict_fields(pattern, 1 << nf_code)),
                     vl_mask(random, vl, random.chance(70) ? '1 : random_mask(random)));
          address += 48'(64 * line_count(make_desc(address, nf_code, eew, vl, '0)));
        end
      end
      random_writebacks(8);
    end
    wait_idle();

    // Conflicting and alternating stores back to back, some unaligned
    for (int s = 0; s < 48; s++) begin
      int          nf_code;
      int          eew;
      store_desc_t desc;
      nf_code = random.range(1, 3);
      eew     = random.below(4);
      address += 48'(random.chance(30) ? random.below(64) : 0);
      desc = make_desc(address, nf_code, eew, 64 >> eew,
                       (s % 2 == 0) ? conflict_fields(random.below(8), 1 << nf_code)
                                    : alternating_fields(random, 1 << nf_code));
      push_store(desc, random_mask(random));
      address = {address[47:6] + 42'(line_count(desc)), 6'b0};
    end
    wait_idle();
  endtask

  // Short vector lengths and masks, each followed at once by a full store
  task automatic test_short_vl();
    logic [47:0] address;
    init_registers();
    credit_delay_min = 2;
    credit_delay_max = 5;
    address = 48'h0400_0000;
    for (int nf_code = 0; nf_code < 4; nf_code++) begin
      for (int eew = 0; eew < 4; eew++) begin
        int vlmax;
        vlmax = 64 >> eew;
        for (int choice = 0; choice < 6; choice++) begin
          int          vl;
          store_desc_t desc;
          store_desc_t next_desc;
          case (choice)
            0:       vl = 1;
            1:       vl = (vlmax >= 2) ? 2 : 1;
            2:       vl = (vlmax / 4 > 0) ? vlmax / 4 : 1;
            3:       vl = vlmax / 2;
            4:       vl = vlmax - 1;
            default: vl = random.range(1, vlmax);
          endcase
          vl = (vl < 1) ? 1 : vl;
          if (choice % 3 == 2) begin
            address += 48'(random.below(64));
          end
          desc = make_desc(address, nf_code, eew, vl,
                           random.chance(50) ? alternating_fields(random, 1 << nf_code)
                                             : random_fields(random));
          push_store(desc, vl_mask(random, vl, random_mask(random)));
          address = {address[47:6] + 42'(line_count(desc)), 6'b0};

          next_desc = make_desc(address, random.below(4), eew, vlmax, random_fields(random));
          push_store(next_desc, '1);
          address = {address[47:6] + 42'(line_count(next_desc)), 6'b0};
        end
        random_writebacks(4);
      end
    end
    wait_idle();

    // Masks with every element off and a single element on
    for (int nf_code = 0; nf_code < 4; nf_code++) begin
      for (int eew = 0; eew < 4; eew++) begin
        store_desc_t desc;
        int          vl;
        vl   = 64 >> eew;
        desc = make_desc(address, nf_code, eew, vl, alternating_fields(random, 1 << nf_code));
        push_store(desc, '0);
        address = {address[47:6] + 42'(line_count(desc)), 6'b0};
        desc = make_desc(address, nf_code, eew, vl, alternating_fields(random, 1 << nf_code));
        push_store(desc, 64'h1 << (vl - 1));
        address = {address[47:6] + 42'(line_count(desc)), 6'b0};
      end
    end
    wait_idle();
  endtask

  // Writebacks in the cycle of the read-done pulse and in the cycle after,
  // then a store of the same registers accepted in that cycle
  task automatic test_read_done();
    logic [47:0] address;
    init_registers();
    credit_delay_min = 2;
    credit_delay_max = 5;
    react_to_pulse   = 1'b1;
    address = 48'h0500_0000;
    for (int round = 0; round < 40; round++) begin
      int          nf_code;
      int          eew;
      int          index;
      logic [55:0] fields;
      store_desc_t desc;
      nf_code = (round % 4 == 3) ? 1 : 3 - (round % 3);
      nf_code = (nf_code < 1) ? 1 : nf_code;
      eew     = random.below(4);
      fields  = (round % 2 == 0) ? conflict_fields(random.below(8), 1 << nf_code)
                                 : alternating_fields(random, 1 << nf_code);
      desc    = make_desc(address, nf_code, eew, 64 >> eew, fields);
      index   = stores_pushed;
      push_store(desc, random_mask(random));
      address += 48'(64 * line_count(desc));

      // Filler on other registers keeps the queue busy
      push_store(unit_store(address, random.below(4), 64 + random.below(64)), '1);
      address += 64;

      // Same registers again, offered in the cycle after the pulse
      desc = make_desc(address, nf_code, eew, 64 >> eew, fields);
      push_store(desc, '1, 0, index + 1);
      address += 48'(64 * line_count(desc));
      wait_queue_below(2);
    end
    wait_idle();

    // Deliberate writes before the pulse: each word old or new
    react_to_pulse = 1'b0;
    for (int round = 0; round < 12; round++) begin
      store_desc_t desc;
      int          eew;
      eew  = random.below(4);
      desc = make_desc(address, 3, eew, 64 >> eew, conflict_fields(round % 8, 8));
      push_store(desc, '1, 0, -1, 1'b1);
      address += 48'(64 * line_count(desc));
    end
    wait_idle();
    react_to_pulse = 1'b1;

    $display("INFO writes in the pulse cycle %0d, in the cycle after %0d", react_writes[0],
             react_writes[1]);
    if (react_writes[0] < 20 || react_writes[1] < 20) begin
      fail("too few writebacks landed around read-done pulses");
    end
    if (hazard_writes == 0) begin
      fail("no deliberate early writeback reached a store in flight");
    end
  endtask

  // One-cycle reset in a unit-stride stream, then a long reset with the
  // store link full and stray credits in the reset window
  task automatic test_main_reset();
    logic [47:0] address;
    int          low;
    int          high;
    int          target;
    int          after;
    init_registers();
    credit_delay_min = 8;
    credit_delay_max = 12;
    address = 48'h0600_0000;
    for (int s = 0; s < 200; s++) begin
      push_store(unit_store(address, random.below(4), random.below(REGISTERS)), '1);
      address += 64;
    end
    target = lines_seen + 60;
    while (lines_seen < target) begin
      @(negedge clk);
    end
    schedule_reset(2, 1);
    $display("INFO one-cycle reset at edge %0d with %0d lines outstanding", reset_last,
             outstanding_at_reset);

    // Writeback and store of that register at edge R+8
    low  = 2 * random.below(64);
    high = 2 * random.below(64) + 1;
    push_writeback(low, random.wide());
    push_writeback(high, random.wide());
    push_store(unit_store(address, 3, low), '1);
    push_store(unit_store(address + 64, 2, high), '1);
    address += 128;
    wait_edge(reset_last + RESET_EDGES);
    if (last_accept_edge != reset_last + RESET_EDGES) begin
      fail($sformatf("first store after the reset accepted at edge %0d, not R+8 (%0d)",
                     last_accept_edge, reset_last + RESET_EDGES));
    end
    for (int s = 0; s < 40; s++) begin
      push_store(unit_store(address, random.below(4), (s % 2 == 0) ? low : high), '1);
      address += 64;
    end
    for (int number = 0; number < REGISTERS; number++) begin
      if (number != low && number != high) begin
        push_writeback(number, random.wide());
      end
    end
    wait_idle();

    // Long reset with the queue and the receiver full
    credit_withhold = 1'b1;
    for (int s = 0; s < 8; s++) begin
      push_store(make_desc(address, 3, 3, 8, alternating_fields(random, 8)), '1);
      address += 512;
    end
    cycles(120);
    if (outstanding != CREDITS) begin
      fail($sformatf("%0d lines outstanding with credits withheld, expected %0d", outstanding,
                     CREDITS));
    end
    spurious_credits = 1'b1;
    schedule_reset(2, 6);
    wait_edge(reset_last + RESET_EDGES);
    spurious_credits = 1'b0;
    init_registers();

    // Exactly CREDITS lines may follow, stray credits notwithstanding
    after = lines_seen;
    for (int s = 0; s < 6; s++) begin
      push_store(unit_store(address, random.below(4), random.below(REGISTERS)), '1);
      address += 64;
    end
    push_store(make_desc(address, 3, 3, 8, alternating_fields(random, 8)), '1);
    address += 512;
    push_store(make_desc(address, 2, 2, 16, conflict_fields(0, 4)), '1);
    address += 256;
    cycles(150);
    if (lines_seen - after != CREDITS) begin
      fail($sformatf("%0d lines after the reset with credits withheld, expected %0d",
                     lines_seen - after, CREDITS));
    end
    credit_withhold = 1'b0;
    wait_idle();

    // Idle reset, then issue and writeback at R+8
    schedule_reset(3, 3);
    push_writeback(low, random.wide());
    push_store(unit_store(address, 0, low), random.word());
    wait_idle();
    if (last_accept_edge != reset_last + RESET_EDGES) begin
      fail("store after the idle reset not accepted at R+8");
    end
    if (model.bytes_unknown != 0) begin
      fail("stores read registers that were not written since the reset");
    end
  endtask

  // Values that an edge left, read at the following falling edge. The
  // sensor's pin comes through its model and throttle from the port, since
  // the bench names nothing inside dut. The register column, for the RTL
  // alone, needs VSU_TB_RTL_PROBES.
  function automatic void list_droop_edge();
`ifdef VSU_TB_RTL_PROBES
    $display("INFO droop edge %0d: sensor droop %b, u_sensor_if.throttle %b, throttle %b", edge_count,
             sensor_stimulus_pkg::droop_pin, dut.u_sensor_if.throttle, throttle);
`else
    $display("INFO droop edge %0d: sensor droop %b, throttle %b", edge_count,
             sensor_stimulus_pkg::droop_pin, throttle);
`endif
  endfunction

  // Droop flag in normal operation, during a reset and right after it. Edges
  // are listed from the one before the sensor's output rises until throttle
  // is high.
  task automatic measure_droop(ref int worst, input string where);
    bit listing;
    droop_rise_edge                   = edge_count + 1;
    sensor_stimulus_pkg::droop_level  = 1'b1;
    $display("INFO droop listing %s, the sensor samples the flag at edge %0d", where,
             droop_rise_edge);
    list_droop_edge();
    listing = 1'b1;
    for (int c = 0; c < 6; c++) begin
      cycles(1);
      if (listing) begin
        list_droop_edge();
      end
      listing = listing && throttle !== 1'b1;
    end
    if (droop_result < 0) begin
      fail($sformatf("throttle did not rise (%s)", where));
    end
    $display("INFO droop to throttle %s: %0d edges", where, droop_result);
    worst        = (droop_result > worst) ? droop_result : worst;
    droop_result = -1;
    droop_rise_edge = -1;
    sensor_stimulus_pkg::droop_level = 1'b0;
  endtask

  task automatic test_droop();
    int worst;
    worst = 0;
    init_registers();
    cycles(4);
    measure_droop(worst, "in operation");
    cycles(5);

    reset_first = edge_count + 3;
    reset_last  = reset_first + 15;
    wait_edge(reset_first + 4);
    measure_droop(worst, "during reset");
    for (int c = 0; c < 4; c++) begin
      sensor_stimulus_pkg::droop_level = c[0];
      cycles(1);
    end
    sensor_stimulus_pkg::droop_level = 1'b0;

    // Flag raised so that the sensor samples it at edge R+1
    wait_edge(reset_last);
    measure_droop(worst, "right after reset");

    // Short pulses under traffic
    init_registers();
    for (int s = 0; s < 40; s++) begin
      push_store(random_store(48'h0700_0000 + 48'(1024 * s)), random_mask(random));
    end
    for (int c = 0; c < 200; c++) begin
      sensor_stimulus_pkg::droop_level = random.chance(30);
      cycles(1);
    end
    sensor_stimulus_pkg::droop_level = 1'b0;
    wait_idle();
    $display("FIGURE droop_cycles %0d", worst);
    if (worst > DROOP_TARGET) begin
      fail($sformatf("droop_cycles %0d above %0d", worst, DROOP_TARGET));
    end
  endtask

  // Slow, withheld and bursty credits
  task automatic test_credit_starve();
    logic [47:0] address;
    int          start;
    int          first;
    int          last;
    real         result;
    init_registers();
    address = 48'h0800_0000;

    credit_delay_min = 30;
    credit_delay_max = 45;
    for (int s = 0; s < 30; s++) begin
      store_desc_t desc;
      desc = random_store(address);
      push_store(desc, random_mask(random));
      address = {address[47:6] + 42'(line_count(desc)) + 1, 6'b0};
    end
    wait_idle();

    credit_withhold  = 1'b1;
    credit_delay_min = 2;
    credit_delay_max = 3;
    for (int s = 0; s < 8; s++) begin
      int eew;
      eew = random.below(4);
      push_store(make_desc(address, 3, eew, 64 >> eew, alternating_fields(random, 8)), '1);
      address += 512;
    end
    cycles(300);
    if (outstanding != CREDITS) begin
      fail($sformatf("%0d lines outstanding with credits withheld, expected %0d", outstanding,
                     CREDITS));
    end
    credit_withhold = 1'b0;
    wait_idle();

    // Longest round trip that still gives one line a cycle
    credit_delay_min = 14;
    credit_delay_max = 14;
    start = line_edges.size();
    for (int s = 0; s < 200; s++) begin
      push_store(unit_store(address, random.below(4), random.below(REGISTERS)), '1);
      address += 64;
    end
    wait_idle();
    result = stream_rate(start, first, last);
    $display("RATE unit_credit14_lines_per_cycle %0.3f", result);
    if (result < RATE_TARGET) begin
      fail("16 credits did not sustain one line a cycle at a 14-cycle round trip");
    end

    // Credits on and off in bursts
    credit_delay_min = 2;
    credit_delay_max = 20;
    fork
      begin
        for (int s = 0; s < 80; s++) begin
          store_desc_t desc;
          desc = random_store(address);
          push_store(desc, random_mask(random), random.chance(20) ? random.below(6) : 0);
          address = {address[47:6] + 42'(line_count(desc)), 6'b0};
          wait_queue_below(6);
        end
      end
      begin
        for (int burst = 0; burst < 12; burst++) begin
          cycles(random.range(10, 60));
          credit_withhold = 1'b1;
          cycles(random.range(5, 80));
          credit_withhold = 1'b0;
        end
      end
    join
    credit_withhold = 1'b0;
    wait_idle();
  endtask

  // Unaligned and mixed streams, and short unaligned stores
  task automatic test_rate_mix();
    logic [47:0] address;
    int          start;
    int          first;
    int          last;
    real         result;
    init_registers();
    credit_delay_min = 3;
    credit_delay_max = 6;

    start   = line_edges.size();
    address = 48'h0000_1010;
    for (int s = 0; s < 200; s++) begin
      push_store(unit_store(address, random.below(4), random.below(REGISTERS)), '1);
      address += 64;
    end
    wait_idle();
    result = stream_rate(start, first, last);
    $display("RATE unaligned_lines_per_cycle %0.3f", result);
    $display("RATE unaligned_bytes_per_cycle %0.2f", byte_rate(first, last));

    start   = line_edges.size();
    address = 48'h0900_0000;
    for (int s = 0; s < 60; s++) begin
      int          nf_code;
      int          eew;
      store_desc_t desc;
      nf_code = (s % 2 == 0) ? 3 : 2;
      eew     = random.below(4);
      desc    = make_desc(address, nf_code, eew, 64 >> eew, alternating_fields(random, 1 << nf_code));
      push_store(desc, '1);
      address += 48'(64 * line_count(desc));
    end
    wait_idle();
    result = stream_rate(start, first, last);
    $display("RATE mixed_8_4_lines_per_cycle %0.3f", result);

    start = line_edges.size();
    for (int s = 0; s < 80; s++) begin
      int          nf_code;
      int          eew;
      store_desc_t desc;
      nf_code = s % 4;
      eew     = random.below(4);
      desc    = make_desc(address, nf_code, eew, 64 >> eew, alternating_fields(random, 1 << nf_code));
      push_store(desc, '1);
      address += 48'(64 * line_count(desc));
    end
    wait_idle();
    result = stream_rate(start, first, last);
    $display("RATE mixed_1_2_4_8_lines_per_cycle %0.3f", result);

    // Short stores that end inside or at the end of a line, each followed
    // by a store of the next line
    push_store(make_desc(48'h0000_0fc8, 0, 3, 1, pack_fields(4)), '1);
    push_store(unit_store(48'h0000_1000, 3, 5), '1);
    push_store(make_desc(48'h0000_1ff8, 0, 3, 1, pack_fields(6)), '1);
    push_store(unit_store(48'h0000_2000, 0, 7), '1);
    push_store(make_desc(48'h0000_2ffc, 0, 2, 2, pack_fields(8)), '1);
    push_store(unit_store(48'h0000_3040, 1, 9), '1);
    push_store(make_desc(48'h0000_303f, 0, 0, 1, pack_fields(10)), '1);
    push_store(make_desc(48'h0000_3fc8, 1, 2, 1, pack_fields(11, 12)), '1);
    push_store(make_desc(48'h0000_4004, 3, 0, 7, alternating_fields(random, 8)), '1);
    push_store(make_desc(48'h0000_4fc0, 0, 3, 8, pack_fields(13)), '1);
    push_store(make_desc(48'h0000_5001, 3, 3, 8, alternating_fields(random, 8)), '1);
    push_store(make_desc(48'h0000_5fff, 0, 0, 1, pack_fields(14)), '1);
    push_store(unit_store(48'h0000_6000, 2, 15), '1);
    wait_idle();
  endtask

  // Every APB register and unmapped addresses
  task automatic test_apb_regs();
    logic [31:0] rdata;
    logic [9:0]  code;
    int          mixed;
    // The first code may predate the sensor enable, so only its form is known
    apb_read(12'h000, rdata);
    if (rdata !== 32'h0 && rdata[30:10] !== '0) begin
      fail($sformatf("TEMP after APB reset reads 0x%08h", rdata));
    end
    apb_expect(12'h004, 32'h0);
    apb_expect(12'h008, 32'h1);
    apb_cycles(8);
    apb_expect(12'h000, {1'b1, 21'b0, sensor_stimulus_pkg::temp_level});

    // CTRL and its unused bits
    apb_write(12'h008, 32'hffff_ffff);
    apb_expect(12'h008, 32'h0000_00f1);
    apb_write(12'h008, 32'h0000_00a1);
    apb_expect(12'h008, 32'h0000_00a1);
    apb_expect(12'h00b, 32'h0000_00a1);
    apb_write(12'h00a, 32'h0000_0051);
    apb_expect(12'h008, 32'h0000_0051);

    // New codes within four APB cycles
    for (int step = 0; step < 4; step++) begin
      code = 10'(random.below(1024));
      @(negedge clk);
      sensor_stimulus_pkg::temp_level = code;
      @(posedge clk);
      apb_cycles(4);
      apb_expect(12'h000, {1'b1, 21'b0, code});
    end

    // Enable off holds the code
    apb_write(12'h008, 32'h0000_0030);
    apb_cycles(2);
    @(negedge clk);
    code = sensor_stimulus_pkg::temp_level;
    sensor_stimulus_pkg::temp_level = ~code;
    apb_cycles(8);
    apb_expect(12'h000, {1'b1, 21'b0, code});
    apb_expect(12'h008, 32'h0000_0030);
    apb_write(12'h008, 32'h0000_0001);
    apb_cycles(8);
    apb_expect(12'h000, {1'b1, 21'b0, ~code});

    // Droop status
    @(negedge clk);
    sensor_stimulus_pkg::droop_level = 1'b1;
    apb_cycles(4);
    apb_expect(12'h004, 32'h1);
    @(negedge clk);
    sensor_stimulus_pkg::droop_level = 1'b0;
    apb_cycles(4);
    apb_expect(12'h004, 32'h0);

    // Read-only registers ignore writes without an error
    apb_write(12'h000, 32'h8000_0155);
    apb_write(12'h004, 32'h0000_0001);
    apb_expect(12'h000, {1'b1, 21'b0, ~code});
    apb_expect(12'h004, 32'h0);

    // Unmapped addresses
    apb_expect(12'h00c, 32'h0, 1'b1);
    apb_expect(12'h010, 32'h0, 1'b1);
    apb_expect(12'h100, 32'h0, 1'b1);
    apb_expect(12'h808, 32'h0, 1'b1);
    apb_expect(12'hffc, 32'h0, 1'b1);
    apb_write(12'h00c, 32'h0000_0000, 1'b1);
    apb_write(12'h108, 32'h0000_0000, 1'b1);
    apb_expect(12'h008, 32'h0000_0001);

    // A code that changes every cycle must never read as a mix of two
    mixed = 0;
    fork
      begin
        for (int c = 0; c < 700; c++) begin
          @(negedge clk);
          sensor_stimulus_pkg::temp_level = random.chance(50) ? 10'h155 : 10'h2aa;
        end
      end
      begin
        apb_cycles(6);
        for (int r = 0; r < 12; r++) begin
          apb_read(12'h000, rdata);
          if (rdata !== {1'b1, 21'b0, 10'h155} && rdata !== {1'b1, 21'b0, 10'h2aa}) begin
            mixed++;
            fail($sformatf("TEMP reads 0x%08h while the code alternates 0x155 and 0x2aa",
                           rdata));
          end
        end
      end
    join
    $display("INFO TEMP reads during alternating codes: %0d mixed", mixed);
  endtask

  // APB reset alone in mid-traffic, APB access right after, APB access
  // during a main reset, then the sensor words after each kind of reset
  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic        slverr;
    bit          done;
    logic [9:0]  code;
    logic [47:0] address;
    init_registers();
    address = 48'h0a00_0000;
    fork
      begin
        for (int s = 0; s < 150; s++) begin
          store_desc_t desc;
          desc = random_store(address);
          push_store(desc, random_mask(random));
          address = {address[47:6] + 42'(line_count(desc)), 6'b0};
          wait_queue_below(4);
        end
      end
      begin
        apb_write(12'h008, 32'h0000_0050);
        apb_expect(12'h008, 32'h0000_0050);
        apb_cycles(2);
        code = sensor_stimulus_pkg::temp_level;
        @(negedge clk);
        sensor_stimulus_pkg::temp_level = code ^ 10'h3c3;
        apb_cycles(8);
        apb_expect(12'h000, {1'b1, 21'b0, code});

        // Reset from the setup edge of a CTRL write, which must not land
        apb_reset_first = apb_edge + 2;
        apb_reset_last  = apb_reset_first + 3;
        apb_transfer(1'b1, 12'h008, 32'h0000_00c0, rdata, slverr, done, 3);
        if (done) begin
          fail("APB write completed during APB reset");
        end
        while (apb_edge < apb_reset_last) begin
          @(negedge apb_clk);
        end

        // Setup phase in the first cycle after the reset
        apb_expect(12'h008, 32'h0000_0001);
        apb_cycles(4);
        apb_expect(12'h000, {1'b1, 21'b0, code ^ 10'h3c3});
        apb_expect(12'h004, 32'h0);
      end
    join
    wait_idle();

    // APB accesses while the main domain is in reset
    code = sensor_stimulus_pkg::temp_level;
    apb_write(12'h008, 32'h0000_0021);
    reset_first = edge_count + 3;
    reset_last  = reset_first + 199;
    wait_edge(reset_first + 2);
    apb_expect(12'h008, 32'h0000_0021);
    apb_read(12'h000, rdata);
    if (rdata !== 32'h0 && rdata !== {1'b1, 21'b0, code}) begin
      fail($sformatf("TEMP during main reset reads 0x%08h", rdata));
    end
    apb_write(12'h008, 32'h0000_0071);
    apb_expect(12'h008, 32'h0000_0071);
    apb_expect(12'h004, 32'h0);
    wait_edge(reset_last);

    // Store and writeback at R+8
    push_writeback(40, random.wide());
    push_writeback(41, random.wide());
    push_store(make_desc(address, 1, 3, 8, pack_fields(40, 41)), '1);
    wait_edge(reset_last + RESET_EDGES);
    if (last_accept_edge != reset_last + RESET_EDGES) begin
      fail("store after the main reset not accepted at R+8");
    end
    apb_cycles(9);
    apb_expect(12'h000, {1'b1, 21'b0, code});
    apb_expect(12'h008, 32'h0000_0071);
    wait_idle();

    // TEMP after an APB reset with a steady code. The single code change
    // between the two resets puts the temperature toggle at a different
    // level for each of them.
    for (int round = 0; round < 2; round++) begin
      code            = sensor_stimulus_pkg::temp_level;
      apb_reset_first = apb_edge + 2;
      apb_reset_last  = apb_reset_first + 2 * round;
      while (apb_edge < apb_reset_last) begin
        @(negedge apb_clk);
      end
      apb_cycles(4);
      apb_expect(12'h000, {1'b1, 21'b0, code});

      if (round == 0) begin
        @(negedge clk);
        sensor_stimulus_pkg::temp_level = code ^ 10'h2a5;
        apb_cycles(8);
        apb_expect(12'h000, {1'b1, 21'b0, code ^ 10'h2a5});
      end
    end

    // CTRL after a main reset, seen through the held TEMP code. The single
    // CTRL change between the two resets puts the control toggle at a
    // different level for each of them.
    for (int round = 0; round < 2; round++) begin
      logic [31:0] control;
      control = (round == 0) ? 32'h0000_0000 : 32'h0000_0060;
      code    = sensor_stimulus_pkg::temp_level;
      apb_write(12'h008, control);
      apb_cycles(2);
      schedule_reset(3, 1 + 4 * round);
      wait_edge(reset_last + RESET_EDGES);
      apb_cycles(5);

      @(negedge clk);
      sensor_stimulus_pkg::temp_level = code ^ 10'h1e7;
      apb_cycles(8);
      apb_expect(12'h000, {1'b1, 21'b0, code});
      apb_expect(12'h008, control);
    end
    apb_write(12'h008, 32'h0000_0001);
    apb_cycles(8);
    apb_expect(12'h000, {1'b1, 21'b0, sensor_stimulus_pkg::temp_level});
  endtask

  // Random mix with one reset in the middle
  task automatic test_random();
    logic [47:0] address;
    int          reset_at;
    init_registers();
    address  = 48'h1000_0000 + 48'(random.below(4096) * 64);
    reset_at = random.range(200, 500);
    fork
      begin
        for (int s = 0; s < RANDOM_STORES; s++) begin
          store_desc_t desc;
          if (s == reset_at) begin
            schedule_reset(2, random.range(1, 12));
            init_registers();
          end
          desc = random_store(address + 48'(random.chance(40) ? random.below(64) : 0));
          push_store(desc, vl_mask(random, desc.vl, random_mask(random)),
                     random.chance(25) ? random.below(5) : 0);
          address = {desc.addr[47:6] + 42'(line_count(desc)) + 42'(random.below(3)), 6'b0};
          if (random.chance(30)) begin
            random_writebacks(random.range(1, 4));
          end
          wait_queue_below(random.range(1, 8));
        end
      end
      begin
        while (stores_pushed < RANDOM_STORES) begin
          credit_delay_min = random.range(2, 6);
          credit_delay_max = credit_delay_min + random.below(20);
          cycles(random.range(50, 200));
          if (random.chance(30)) begin
            credit_withhold = 1'b1;
            cycles(random.range(5, 60));
            credit_withhold = 1'b0;
          end
        end
      end
    join
    credit_withhold = 1'b0;
    wait_idle();
    if (model.bytes_unknown != 0) begin
      fail("stores read registers that were not written since the reset");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model  = new();
    random = new(longint'(seed));
    $display("INFO test=%s seed=%0d", test_name, seed);

    wait_edge(reset_last + RESET_EDGES);
    while (apb_edge <= apb_reset_last) begin
      @(negedge apb_clk);
    end
    cycles(2);

    case (test_name)
      "seg8_workload": test_seg8_workload();
      "unit_stream":   test_unit_stream();
      "bank_conflict": test_bank_conflict();
      "short_vl":      test_short_vl();
      "read_done":     test_read_done();
      "main_reset":    test_main_reset();
      "droop":         test_droop();
      "credit_starve": test_credit_starve();
      "rate_mix":      test_rate_mix();
      "apb_regs":      test_apb_regs();
      "apb_reset":     test_apb_reset();
      "random":        test_random();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
