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
  real             edge_time             = 0.0;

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
    foreach (run_checks[c]) begin
      string message;
      message = run_checks[c].finish();
      if (message != "") begin
        fail(message);
      end
    end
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
    edge_time  = $realtime;
    record_droop_cycle();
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
    track_sticky_apb();
  end

  always @(negedge apb_clk) begin
    apb_rst_n = !(apb_edge + 1 >= apb_reset_first && apb_edge + 1 <= apb_reset_last);
  end

  // One transfer, setup then access. Outside a reset the access must
  // complete at its first edge. A master that is given more access edges
  // drops the transfer after them. A chained transfer starts its setup phase
  // at once, so that it follows the previous access with no idle cycle.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] value, output logic [31:0] rdata,
                              output logic slverr, output bit done, input int access_edges = 1,
                              input bit chained = 1'b0);
    if (!chained) begin
      @(negedge apb_clk);
    end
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
                           input bit error_expected = 1'b0, input bit chained = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    bit          done;
    apb_transfer(1'b1, address, value, rdata, slverr, done, 1, chained);
    if (slverr !== error_expected) begin
      fail($sformatf("APB write of 0x%03h: apb_pslverr %b, expected %b", address, slverr,
                     error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
                          input bit error_expected = 1'b0, input bit chained = 1'b0);
    logic slverr;
    bit   done;
    apb_transfer(1'b0, address, '0, rdata, slverr, done, 1, chained);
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

  task automatic apb_wait_edge(int target);
    if (apb_edge > target) begin
      fail($sformatf("bench reached APB edge %0d after its target %0d", apb_edge, target));
    end
    while (apb_edge < target) begin
      @(negedge apb_clk);
    end
  endtask

  // ==========================================================================
  // Sticky droop reference
  // ==========================================================================
  // The expected DROOP value is built from the ports alone. A droop cycle is
  // a clk cycle in which throttle, the droop register's output, holds 1.
  // Clearing writes and APB resets are taken from the APB ports. Each bound
  // is held to its loose end, so that a read is only failed where the
  // interface document leaves no choice.
  localparam real APB_PERIOD    = 2.0 * APB_HALF_PERIOD;
  localparam real SET_WINDOW_NS = 4.0 * APB_PERIOD;
  localparam int  CLEAR_REACH   = 4;
  localparam int  HELD_REACH    = 4;

  typedef struct {
    bit  apb_reset;
    int  apb_edge;
    real cleared_to;
    real kept_after;
    bit  held;
  } sticky_clear_t;

  real           droop_ends [$];
  int            droop_edges [$];
  sticky_clear_t sticky_clears [$];
  real           clear_time        = 0.0;
  bit            clear_edge_due    = 1'b0;
  int            clear_next_edge   = -1;
  real           throttle_change   = 0.0;
  real           apb_low_time      = 0.0;
  int            apb_setup_edge    = -1;
  real           apb_setup_time    = 0.0;
  logic [1:0]    apb_setup_flag    = 2'b11;
  int            apb_write_edge    = -1;
  int            sticky_reads      = 0;
  int            sticky_either [2] = '{0, 0};

  // Edge events on purpose. Verilator takes a level event list as
  // combinational logic, and this body reads nothing but the time.
  always @(posedge throttle or negedge throttle) begin
    throttle_change = $realtime;
  end

  // Called at each clk edge, where throttle still shows the cycle that ends.
  // An edge at the same time as W is not after W, whichever block runs first.
  function automatic void record_droop_cycle();
    if (clear_edge_due && $realtime > clear_time) begin
      clear_next_edge = edge_count;
      clear_edge_due  = 1'b0;
    end
    if (throttle === 1'b1) begin
      droop_ends.push_back($realtime);
      droop_edges.push_back(edge_count);
    end
  endfunction

  // A clear whose W follows an earlier clear within HELD_REACH APB edges may
  // have been held behind it, so it gets the later bound of a held clear.
  function automatic void add_sticky_clear(bit apb_reset, int apb_edge_number, real cleared_to,
                                           real kept_after);
    sticky_clear_t clear;
    clear.apb_reset  = apb_reset;
    clear.apb_edge   = apb_edge_number;
    clear.cleared_to = cleared_to;
    clear.kept_after = kept_after;
    clear.held       = !apb_reset && sticky_clears.size() > 0 &&
                       apb_edge_number - sticky_clears[$].apb_edge <= HELD_REACH;
    if (clear.held) begin
      clear.kept_after += 2.0 * APB_PERIOD;
    end
    sticky_clears.push_back(clear);
  endfunction

  // FLAG is known once throttle and the APB domain have been steady for
  // the four cycles of the set window
  function automatic logic [1:0] flag_allowed();
    if ($isunknown(throttle) || $realtime - throttle_change < SET_WINDOW_NS ||
        $realtime - apb_low_time < SET_WINDOW_NS) begin
      return 2'b11;
    end
    return throttle ? 2'b10 : 2'b01;
  endfunction

  function automatic void track_sticky_apb();
    if (apb_rst_n !== 1'b1) begin
      apb_low_time = $realtime;
      return;
    end

    // End of an APB reset: its clear runs to at most 4 clk cycles after L+1
    if (apb_last_low == apb_edge - 1) begin
      add_sticky_clear(1'b1, apb_last_low, apb_low_time, $realtime + CLEAR_REACH * period_ns);
    end

    if (apb_psel && !apb_penable) begin
      apb_setup_edge = apb_edge;
      apb_setup_time = $realtime;
      apb_setup_flag = flag_allowed();
    end
    if (apb_done && apb_pwrite) begin
      apb_write_edge = apb_edge;
      if (apb_paddr[11:2] == 10'd1 && apb_pwdata[1] === 1'b1) begin
        add_sticky_clear(1'b0, apb_edge, $realtime, $realtime + CLEAR_REACH * period_ns);
        clear_time     = $realtime;
        clear_edge_due = 1'b1;
      end
    end
  endfunction

  // Values that a STICKY read with setup edge S may return, bit v for value
  // v. The last clear or APB reset ahead of S decides the window, and only
  // droop cycles that it may have missed count.
  function automatic logic [1:0] sticky_allowed(int setup_edge, real setup_time,
                                                output string where);
    sticky_clear_t last;
    bit            cleared;
    bit            may_set;
    bit            must_set;
    int            since;
    logic [1:0]    allowed;
    cleared = 1'b0;
    since   = 0;
    where   = "no clear";
    foreach (sticky_clears[c]) begin
      if (sticky_clears[c].apb_edge < setup_edge) begin
        last    = sticky_clears[c];
        cleared = 1'b1;
      end
    end

    // Clear windows
    if (cleared) begin
      since = setup_edge - last.apb_edge;
      where = $sformatf("%s+%0d%s", last.apb_reset ? "L" : "W", since, last.held ? " held" : "");
      if (since <= (last.apb_reset ? 2 : 3)) begin
        return 2'b01;
      end
    end

    // Droop cycles by the first two rows
    may_set  = 1'b0;
    must_set = 1'b0;
    foreach (droop_ends[d]) begin
      if (droop_ends[d] >= setup_time || (cleared && droop_ends[d] <= last.cleared_to)) begin
        continue;
      end
      may_set = 1'b1;
      if ((!cleared || droop_ends[d] > last.kept_after) &&
          setup_time - droop_ends[d] >= SET_WINDOW_NS) begin
        must_set = 1'b1;
      end
    end
    allowed = must_set ? 2'b10 : (may_set ? 2'b11 : 2'b01);

    // Rows at W+4, or W+4 to W+6 for a held clear
    if (cleared && !last.apb_reset && (since == 4 || (last.held && since <= 6))) begin
      allowed[0] = 1'b1;
    end
    return allowed;
  endfunction

  function automatic bit allows(logic [1:0] allowed, logic value);
    return (value === 1'b0 && allowed[0]) || (value === 1'b1 && allowed[1]);
  endfunction

  function automatic string allowed_text(logic [1:0] allowed);
    return (allowed == 2'b01) ? "0" : ((allowed == 2'b10) ? "1" : "0 or 1");
  endfunction

  function automatic string last_droop_text(real setup_time);
    for (int d = droop_ends.size() - 1; d >= 0; d--) begin
      if (droop_ends[d] < setup_time) begin
        return $sformatf("last droop cycle ended %0.1f ns before S", setup_time - droop_ends[d]);
      end
    end
    return "no droop cycle before S";
  endfunction

  // DROOP read checked against the reference. The setup edge and FLAG
  // window are those that the APB monitor saw for this transfer.
  task automatic droop_read(output logic [31:0] rdata, input bit chained = 1'b0);
    logic [1:0] sticky;
    logic [1:0] flag;
    string      where;
    apb_read(12'h004, rdata, 1'b0, chained);
    flag   = apb_setup_flag;
    sticky = sticky_allowed(apb_setup_edge, apb_setup_time, where);
    sticky_reads++;
    if (rdata[31:2] !== '0) begin
      fail($sformatf("DROOP read returned 0x%08h with unused bits set", rdata));
    end
    if (!allows(flag, rdata[0])) begin
      fail($sformatf("DROOP read at APB edge %0d returned FLAG %b, throttle steady at %b",
                     apb_setup_edge, rdata[0], flag[1]));
    end
    if (!allows(sticky, rdata[1])) begin
      fail($sformatf("DROOP read at %s (S = APB edge %0d) returned STICKY %b, expected %s, %s",
                     where, apb_setup_edge, rdata[1], allowed_text(sticky),
                     last_droop_text(apb_setup_time)));
    end else if (sticky == 2'b11) begin
      sticky_either[rdata[1]]++;
    end
  endtask

  // STICKY of the last read, checked against a value that the test itself
  // knows, as a cross-check of the reference
  function automatic void sticky_is(logic [31:0] rdata, logic expected, string what);
    if (rdata[1] !== expected) begin
      fail($sformatf("%s: STICKY read %b at S = APB edge %0d, expected %b", what, rdata[1],
                     apb_setup_edge, expected));
    end
  endfunction

  task automatic droop_write(input logic [31:0] value, input bit chained = 1'b0);
    apb_write(12'h004, value, 1'b0, chained);
  endtask

  function automatic logic [31:0] clear_value();
    return 32'(random.word()) | 32'h2;
  endfunction

  task automatic droop_expect(input logic flag);
    logic [31:0] rdata;
    droop_read(rdata);
    if (rdata[0] !== flag) begin
      fail($sformatf("DROOP read returned FLAG %b, expected %b", rdata[0], flag));
    end
  endtask

  function automatic void report_sticky_reads();
    $display("INFO DROOP reads checked %0d, in a window that allows either value %0d (0: %0d, 1: %0d)",
             sticky_reads, sticky_either[0] + sticky_either[1], sticky_either[0],
             sticky_either[1]);
  endfunction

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

  // First clk edge after a time, as an edge number
  function automatic int edge_after(real time_ns);
    return edge_count + int'($floor((time_ns - edge_time) / period_ns)) + 1;
  endfunction

  // Droop register high in the clk cycle that ends at edge end_edge. The
  // sensor takes the level one edge ahead of the register.
  task automatic droop_pulse(int end_edge, int length = 1);
    if (edge_count > end_edge - 3) begin
      fail($sformatf("droop cycle ending at edge %0d placed too late", end_edge));
    end
    wait_edge(end_edge - 3);
    sensor_stimulus_pkg::droop_level = 1'b1;
    cycles(length);
    sensor_stimulus_pkg::droop_level = 1'b0;
  endtask

  // Random stores until done is set
  task automatic store_traffic(ref bit done, input logic [47:0] address);
    while (!done) begin
      store_desc_t desc;
      desc = random_store(address);
      push_store(desc, random_mask(random));
      address = {address[47:6] + 42'(line_count(desc)), 6'b0};
      wait_queue_below(4);
    end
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

  // Back-to-back stores of each field count, fields alternating banks or
  // all in one bank. The rates depend on the lanes' temporaries, so they are
  // printed and not judged.
  task automatic field_stream(input string name, input int nf_code, input bit one_bank,
                              ref logic [47:0] address);
    int start;
    int first;
    int last;
    start = line_edges.size();
    for (int s = 0; s < 48; s++) begin
      int          eew;
      store_desc_t desc;
      eew  = random.below(4);
      desc = make_desc(address, nf_code, eew, 64 >> eew,
                       one_bank ? conflict_fields(0, 1 << nf_code)
                                : alternating_fields(random, 1 << nf_code));
      push_store(desc, '1);
      address += 48'(64 * line_count(desc));
    end
    wait_idle();
    $display("RATE %s_lines_per_cycle %0.3f", name, stream_rate(start, first, last));
  endtask

  task automatic test_field_streams();
    logic [47:0] address;
    init_registers();
    credit_delay_min = 3;
    credit_delay_max = 6;
    address = 48'h0b00_0000;
    field_stream("nf1", 0, 1'b0, address);
    field_stream("nf2", 1, 1'b0, address);
    field_stream("nf4", 2, 1'b0, address);
    field_stream("nf8", 3, 1'b0, address);
    field_stream("nf8_one_bank", 3, 1'b1, address);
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

    // Droop status, with STICKY from the sticky reference
    @(negedge clk);
    sensor_stimulus_pkg::droop_level = 1'b1;
    apb_cycles(4);
    droop_expect(1'b1);
    @(negedge clk);
    sensor_stimulus_pkg::droop_level = 1'b0;
    apb_cycles(4);
    droop_expect(1'b0);

    // Read-only registers ignore writes without an error
    apb_write(12'h000, 32'h8000_0155);
    apb_write(12'h004, 32'h0000_0001);
    apb_expect(12'h000, {1'b1, 21'b0, ~code});
    droop_expect(1'b0);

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

  // ==========================================================================
  // APB transfers around an APB reset, edge by edge (section 6)
  // ==========================================================================
  // The APB monitor above takes no completion at an edge that samples
  // apb_rst_n low, but a transfer whose access phase is at the first low
  // edge F completes there. This probe samples the APB ports at every edge,
  // reset or not. Its own edge count runs with apb_edge, since both count
  // every rising edge of apb_clk from time 0.
  typedef struct {
    int          number;
    logic        rst_n;
    logic        psel;
    logic        penable;
    logic        pready;
    logic        pslverr;
    logic [31:0] prdata;
  } apb_probe_t;

  int         probe_edge   = 0;
  bit         probe_record = 1'b0;
  bit         reset_done   = 1'b0;
  apb_probe_t probe_last;
  apb_probe_t probe_trace [$];

  always @(posedge apb_clk) begin
    probe_edge         = probe_edge + 1;
    probe_last.number  = probe_edge;
    probe_last.rst_n   = apb_rst_n;
    probe_last.psel    = apb_psel;
    probe_last.penable = apb_penable;
    probe_last.pready  = apb_pready;
    probe_last.pslverr = apb_pslverr;
    probe_last.prdata  = apb_prdata;
    if (probe_record) begin
      probe_trace.push_back(probe_last);
    end
  end

  // Edge number relative to the first low edge F of the planned APB reset
  function automatic string from_f(int number);
    int offset;
    offset = number - apb_reset_first;
    if (offset == 0) begin
      return "F";
    end
    return $sformatf("F%s%0d", (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  // Completion edge of a transfer whose setup phase ends at S, for the
  // planned APB reset F to L: S+1 when that is F or earlier or when S is
  // L+1 or later, and L+2 for a transfer selected in F to L, held through
  // the reset
  function automatic int reset_done_edge(int setup_edge);
    if (setup_edge + 1 <= apb_reset_first || setup_edge >= apb_reset_last + 1) begin
      return setup_edge + 1;
    end
    return apb_reset_last + 2;
  endfunction

  // "s" for a count above one. A function with if and else, since Verilator
  // gives a conditional of two string literals the width of a vector, and
  // "" then prints as a space.
  function automatic string plural(int count);
    if (count > 1) begin
      return "s";
    end
    return "";
  endfunction

  // Plan an APB reset of length edges from edge first and record the probe.
  // Called at a negedge at least two edges ahead of first.
  task automatic plan_apb_reset(int first, int length);
    if (first < apb_edge + 2) begin
      fail($sformatf("APB reset at edge %0d planned too late, at APB edge %0d", first, apb_edge));
    end
    apb_reset_first = first;
    apb_reset_last  = first + length - 1;
    probe_trace.delete();
    probe_record = 1'b1;
  endtask

  // One transfer whose setup phase starts at once, at this negedge, and whose
  // access phase the master holds until apb_pready is sampled 1 or for
  // hold_edges access edges. The probe gives the edge that ends the setup
  // phase and the edge at which the access completed, -1 if none.
  task automatic apb_held_transfer(input bit write, input logic [11:0] address,
                                   input logic [31:0] value, input int hold_edges,
                                   output int setup_edge, output int done_edge,
                                   output logic [31:0] rdata, output logic slverr);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? value : 32'(random.word());
    @(negedge apb_clk);
    setup_edge  = probe_edge;
    apb_penable = 1'b1;
    done_edge   = -1;
    rdata       = 'x;
    slverr      = 1'bx;
    for (int access = 0; access < hold_edges && done_edge < 0; access++) begin
      @(negedge apb_clk);
      if (probe_last.psel && probe_last.penable && probe_last.pready === 1'b1) begin
        done_edge = probe_last.number;
        rdata     = probe_last.prdata;
        slverr    = probe_last.pslverr;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata  = 32'(random.word());
  endtask

  // A transfer whose setup phase ends at edge setup_edge of the planned
  // reset, held up to three edges past its expected completion edge, which
  // it must meet exactly, with the expected apb_pslverr. reset_done tells
  // whether it completed at all, so that its data are only checked then.
  task automatic reset_transfer(input string what, input bit write, input logic [11:0] address,
                                input logic [31:0] value, input int setup_edge,
                                input bit error_expected, output logic [31:0] rdata);
    int   setup_seen;
    int   done_edge;
    int   expected_edge;
    logic slverr;
    apb_wait_edge(setup_edge - 1);
    expected_edge = reset_done_edge(setup_edge);
    apb_held_transfer(write, address, value, expected_edge - setup_edge + 3, setup_seen,
                      done_edge, rdata, slverr);
    reset_done = done_edge >= 0;
    if (setup_seen != setup_edge) begin
      fail($sformatf("%s: setup phase ended at %s, planned %s", what, from_f(setup_seen),
                     from_f(setup_edge)));
    end
    if (done_edge < 0) begin
      fail($sformatf("%s: APB %s of 0x%03h with S = %s (L = %s) not complete by %s, expected at %s",
                     what, write ? "write" : "read", address, from_f(setup_seen),
                     from_f(apb_reset_last), from_f(probe_edge), from_f(expected_edge)));
    end else begin
      if (done_edge != expected_edge) begin
        fail($sformatf("%s: APB %s of 0x%03h with S = %s (L = %s) completed at %s, expected at %s",
                       what, write ? "write" : "read", address, from_f(setup_seen),
                       from_f(apb_reset_last), from_f(done_edge), from_f(expected_edge)));
      end
      if (slverr !== error_expected) begin
        fail($sformatf("%s: APB %s of 0x%03h completed at %s with apb_pslverr %b, expected %b",
                       what, write ? "write" : "read", address, from_f(done_edge), slverr,
                       error_expected));
      end
    end
  endtask

  function automatic void reset_data_is(string what, logic [31:0] rdata, logic [31:0] expected);
    if (reset_done && rdata !== expected) begin
      fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", what, rdata, expected));
    end
  endfunction

  // After the planned reset: apb_pready 0 at every edge from F+1 to L+1,
  // checked edge by edge, and the trace of the case, each edge as its phase
  // (S setup, A access, - idle) and apb_pready. apb_rst_n as sampled must
  // be low at F to L alone, which also checks the probe's edge count.
  task automatic end_reset_case(string what);
    apb_probe_t sample;
    string      edges;
    int         seen;
    while (probe_edge < apb_reset_last + 2) begin
      @(negedge apb_clk);
    end
    edges = "";
    seen  = 0;
    foreach (probe_trace[p]) begin
      sample = probe_trace[p];
      if (sample.number < apb_reset_first - 1) begin
        continue;
      end
      if (sample.rst_n !== !(sample.number >= apb_reset_first && sample.number <= apb_reset_last)) begin
        fail($sformatf("%s: bench drove apb_rst_n %b at %s, planned low from F to %s", what,
                       sample.rst_n, from_f(sample.number), from_f(apb_reset_last)));
      end
      edges = {edges, $sformatf(" %s:%s%b", from_f(sample.number),
                                !sample.psel ? "-" : (sample.penable ? "A" : "S"), sample.pready)};
      if (sample.number > apb_reset_first && sample.number <= apb_reset_last + 1) begin
        seen++;
        if (sample.pready !== 1'b0) begin
          fail($sformatf("%s: apb_pready %b at %s (APB edge %0d), expected 0 from F+1 to L+1 = %s",
                         what, sample.pready, from_f(sample.number), sample.number,
                         from_f(apb_reset_last + 1)));
        end
      end
    end
    if (seen != apb_reset_last + 1 - apb_reset_first) begin
      fail($sformatf("%s: probe saw %0d of the edges F+1 to L+1", what, seen));
    end
    probe_record = 1'b0;
    $display("INFO %s: APB reset at edges %0d to %0d (F to %s), apb_pready:%s", what,
             apb_reset_first, apb_reset_last, from_f(apb_reset_last), edges);
  endtask

  // Transfers whose access phase is at the first low edge F of an APB reset
  // complete at F, ahead of the reset; CTRL is reset at F+1 to L+1
  task automatic test_apb_reset_first_edge();
    int          lengths [2] = '{1, 4};
    logic [31:0] rdata;
    int          first;
    string       what;
    @(negedge apb_clk);
    apb_expect(12'h008, 32'h0000_0001);

    // CTRL write at F in a reset of one edge, then a read whose setup phase
    // ends at F+1 = L+1: it returns the values before F+1, so the write
    first = apb_edge + 4;
    plan_apb_reset(first, 1);
    what = "reset of 1 edge, CTRL write at F";
    reset_transfer(what, 1'b1, 12'h008, 32'h0000_00a0, first - 1, 1'b0, rdata);
    reset_transfer({what, ", CTRL read with S = F+1"}, 1'b0, 12'h008, '0, first + 1, 1'b0,
                   rdata);
    reset_data_is({what, ", CTRL read with S = F+1"}, rdata, 32'h0000_00a0);
    end_reset_case(what);
    apb_expect(12'h008, 32'h0000_0001);

    // The same in a reset of three edges, with the read held through it:
    // CTRL is reset at F+1 to L+1, and the data are taken just before L+1
    first = apb_edge + 4;
    plan_apb_reset(first, 3);
    what = "reset of 3 edges, CTRL write at F";
    reset_transfer(what, 1'b1, 12'h008, 32'h0000_00a0, first - 1, 1'b0, rdata);
    reset_transfer({what, ", CTRL read held from S = F+1"}, 1'b0, 12'h008, '0, first + 1, 1'b0,
                   rdata);
    reset_data_is({what, ", CTRL read held from S = F+1"}, rdata, 32'h0000_0001);
    end_reset_case(what);
    apb_expect(12'h008, 32'h0000_0001);

    // CTRL read at F returns the value before F, then an unmapped read held
    // from S = F+1
    apb_write(12'h008, 32'h0000_0050);
    first = apb_edge + 4;
    plan_apb_reset(first, 2);
    what = "reset of 2 edges, CTRL read at F";
    reset_transfer(what, 1'b0, 12'h008, '0, first - 1, 1'b0, rdata);
    reset_data_is(what, rdata, 32'h0000_0050);
    reset_transfer({what, ", read of 0x100 held from S = F+1"}, 1'b0, 12'h100, '0, first + 1,
                   1'b1, rdata);
    reset_data_is({what, ", read of 0x100 held from S = F+1"}, rdata, 32'h0);
    end_reset_case(what);
    apb_expect(12'h008, 32'h0000_0001);

    // Clearing DROOP write at F, taken by the reset's own clear; STICKY from
    // the sticky reference at S = L+1
    foreach (lengths[l]) begin
      first = apb_edge + 4;
      plan_apb_reset(first, lengths[l]);
      what = $sformatf("reset of %0d edge%s, clearing DROOP write at F", lengths[l],
                       plural(lengths[l]));
      reset_transfer(what, 1'b1, 12'h004, clear_value(), first - 1, 1'b0, rdata);
      apb_wait_edge(apb_reset_last);
      droop_read(rdata, 1'b1);
      sticky_is(rdata, 1'b0, {what, ", DROOP read at S = L+1"});
      end_reset_case(what);
      apb_expect(12'h008, 32'h0000_0001);
    end
  endtask

  // Transfers selected in an APB reset and held by the master through it
  // complete at L+2, as if their setup phase ended at L+1; a setup phase at
  // L+1 or later is not delayed
  task automatic test_apb_reset_held();
    int          lengths [2] = '{1, 4};
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [9:0]  code;
    int          first;
    int          effective;
    string       where;
    string       what;
    @(negedge apb_clk);
    code = sensor_stimulus_pkg::temp_level;
    apb_expect(12'h008, 32'h0000_0001);
    foreach (lengths[l]) begin
      for (int offset = 0; offset < 3; offset++) begin
        where = $sformatf("reset of %0d edge%s, S = F+%0d", lengths[l],
                          plural(lengths[l]), offset);

        // Unmapped read
        first = apb_edge + 3;
        plan_apb_reset(first, lengths[l]);
        what = {where, ", read of 0x100"};
        reset_transfer(what, 1'b0, 12'h100, '0, first + offset, 1'b1, rdata);
        reset_data_is(what, rdata, 32'h0);
        end_reset_case(what);
        apb_expect(12'h008, 32'h0000_0001);

        // CTRL write, which takes effect when it completes
        first = apb_edge + 3;
        plan_apb_reset(first, lengths[l]);
        what = {where, ", CTRL write"};
        reset_transfer(what, 1'b1, 12'h008, 32'h0000_0050, first + offset, 1'b0, rdata);
        end_reset_case(what);
        apb_expect(12'h008, 32'h0000_0050);

        // CTRL read with CTRL at 0x50 ahead of the reset. The data are those
        // just before the effective setup edge, max(S, L+1), and CTRL is
        // reset at F+1 to L+1, so only an effective setup edge of F+1 sees
        // 0x50.
        first = apb_edge + 3;
        plan_apb_reset(first, lengths[l]);
        what      = {where, ", CTRL read"};
        effective = (first + offset > apb_reset_last + 1) ? first + offset : apb_reset_last + 1;
        expected  = (effective == first + 1) ? 32'h0000_0050 : 32'h0000_0001;
        reset_transfer(what, 1'b0, 12'h008, '0, first + offset, 1'b0, rdata);
        reset_data_is(what, rdata, expected);
        end_reset_case(what);
        apb_expect(12'h008, 32'h0000_0001);
        apb_write(12'h008, 32'h0000_0050);
        apb_expect(12'h008, 32'h0000_0050);
      end

      // TEMP read held from S = F: 0 or the current code with VALID just
      // after the reset, the current code four cycles later
      first = apb_edge + 3;
      plan_apb_reset(first, lengths[l]);
      what = $sformatf("reset of %0d edge%s, S = F, TEMP read", lengths[l],
                       plural(lengths[l]));
      reset_transfer(what, 1'b0, 12'h000, '0, first, 1'b0, rdata);
      if (reset_done && rdata !== 32'h0 && rdata !== {1'b1, 21'b0, code}) begin
        fail($sformatf("%s: read returned 0x%08h, expected 0 or 0x%08h", what, rdata,
                       {1'b1, 21'b0, code}));
      end
      if (reset_done) begin
        $display("INFO %s: TEMP read 0x%08h", what, rdata);
      end
      end_reset_case(what);
      apb_cycles(4);
      apb_expect(12'h000, {1'b1, 21'b0, code});
      apb_expect(12'h008, 32'h0000_0001);
    end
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
  // Sticky droop tests
  // ==========================================================================

  // One-cycle droops at random points between DROOP reads
  task automatic test_sticky_pulses();
    localparam int TRIALS = 24;
    logic [31:0] rdata;
    int          missed;
    missed = 0;
    droop_write(clear_value());
    apb_cycles(2);
    for (int trial = 0; trial < TRIALS; trial++) begin
      bit flag_seen;
      int end_edge;
      droop_read(rdata);
      flag_seen = 1'b0;
      end_edge  = edge_count + random.range(4, 60);
      fork
        droop_pulse(end_edge);
        begin
          while (edge_count < end_edge + 50) begin
            int gap;
            gap = random.below(3);
            apb_cycles(gap);
            droop_read(rdata, gap == 0 && random.chance(50));
            flag_seen |= rdata[0] === 1'b1;
          end
        end
      join

      // At least 4 APB cycles after the droop cycle
      apb_cycles(random.below(3));
      droop_read(rdata);
      sticky_is(rdata, 1'b1, "one-cycle droop");
      flag_seen |= rdata[0] === 1'b1;
      if (!flag_seen) begin
        missed++;
      end

      droop_write(clear_value());
      apb_cycles(random.below(4));
    end
    droop_read(rdata);
    $display("INFO one-cycle droops: %0d of %0d never seen in FLAG, every one kept in STICKY",
             missed, TRIALS);
    if (missed == 0) begin
      fail("FLAG showed every one-cycle droop, so no droop was left to STICKY alone");
    end
    report_sticky_reads();
  endtask

  // One-cycle droop swept across the cycle in which a clear takes effect.
  // Offset k names the droop cycle that ends at the (k+1)th clk edge after
  // W, so offset 0 is the cycle that contains W and offset 2 is cycle K in
  // simulation. Results are filed by the offset that throttle showed, since
  // the planned one rests on the sensor and droop register latency.
  task automatic test_sticky_set_wins();
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET  = 9;
    localparam int OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;
    localparam int K_OFFSET     = 2;
    logic [31:0] rdata;
    logic        kept [2][OFFSETS];
    bit          swept [2][OFFSETS];
    int          switches;
    int          first_kept;
    logic        previous;
    for (int planned = FIRST_OFFSET; planned <= LAST_OFFSET; planned++) begin
      for (int phase = 0; phase < 2; phase++) begin
        logic read_values [16];
        bit   read_taken [16];
        int   write_edge;
        int   first_droop;
        int   offset;
        foreach (read_taken[r]) begin
          read_taken[r]  = 1'b0;
          read_values[r] = 1'b0;
        end

        // STICKY set well ahead of the clear
        droop_pulse(edge_count + 4);
        apb_cycles(5);
        droop_read(rdata);
        sticky_is(rdata, 1'b1, "droop ahead of the sweep");
        first_droop = droop_edges.size();

        // Reads at odd edges after W, or at even ones for phase 1
        fork
          begin
            droop_write(clear_value());
            write_edge = apb_write_edge;
            for (int r = 0; r < 4; r++) begin
              droop_read(rdata, phase == 0 || r > 0);
              read_values[apb_setup_edge - write_edge] = rdata[1];
              read_taken[apb_setup_edge - write_edge]  = 1'b1;
            end
          end
          begin
            @(negedge apb_clk);
            droop_pulse(edge_after($realtime + 3.0 * APB_HALF_PERIOD) + planned);
          end
        join
        apb_cycles(4);
        droop_read(rdata);

        // Offset as seen at the ports
        if (droop_edges.size() - first_droop != 1) begin
          fail($sformatf("planned offset %0d: %0d droop cycles seen, one placed", planned,
                         droop_edges.size() - first_droop));
          continue;
        end
        offset = droop_edges[first_droop] - clear_next_edge;
        if (offset != planned) begin
          $display("INFO set-wins droop planned at offset %0d ended at offset %0d", planned,
                   offset);
        end
        if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET) begin
          kept[phase][offset - FIRST_OFFSET]  = rdata[1];
          swept[phase][offset - FIRST_OFFSET] = 1'b1;
        end

        // What the document fixes for this offset
        if (offset < 0) begin
          sticky_is(rdata, 1'b0, $sformatf("droop cycle ending before W (offset %0d)", offset));
        end
        if (offset == K_OFFSET - 1) begin
          sticky_is(rdata, 1'b0, "droop cycle ending at the second clk edge after W, before K");
        end
        if (offset == K_OFFSET) begin
          sticky_is(rdata, 1'b1, "droop in cycle K, ending at the third clk edge after W");
        end
        if (offset >= CLEAR_REACH) begin
          sticky_is(rdata, 1'b1, $sformatf("droop cycle at or after W+4 clk (offset %0d)",
                                           offset));
        end
        foreach (read_values[r]) begin
          if (!read_taken[r]) begin
            continue;
          end
          if ((r <= 3 && read_values[r] !== 1'b0) ||
              (r == 4 && read_values[r] !== 1'b0 && read_values[r] !== rdata[1]) ||
              (r >= 7 && read_values[r] !== rdata[1])) begin
            fail($sformatf("offset %0d: STICKY read %b at W+%0d, settled value %b", offset,
                           read_values[r], r, rdata[1]));
          end
        end
        $display("INFO set-wins offset %2d: STICKY at W+%0d, +%0d, +%0d, +%0d reads %b %b %b %b, settled %b",
                 offset, 1 + phase, 3 + phase, 5 + phase, 7 + phase, read_values[1 + phase],
                 read_values[3 + phase], read_values[5 + phase], read_values[7 + phase], rdata[1]);
      end
    end

    // Both cycles around K must have been swept in both phases
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = K_OFFSET - 1; offset <= K_OFFSET; offset++) begin
        if (!swept[phase][offset - FIRST_OFFSET]) begin
          fail($sformatf("no droop cycle landed at offset %0d in read phase %0d", offset, phase));
        end
      end
    end

    // Kept or cleared must switch exactly once as the offset grows
    switches   = 0;
    first_kept = LAST_OFFSET + 1;
    previous   = 1'b0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      logic result;
      if (!swept[0][offset - FIRST_OFFSET]) begin
        continue;
      end
      result = kept[0][offset - FIRST_OFFSET];
      if (swept[1][offset - FIRST_OFFSET] && kept[1][offset - FIRST_OFFSET] !== result) begin
        fail($sformatf("offset %0d kept %b with one read phase and %b with the other", offset,
                       result, kept[1][offset - FIRST_OFFSET]));
      end
      if (result !== previous) begin
        switches++;
        if (result === 1'b1 && first_kept > LAST_OFFSET) begin
          first_kept = offset;
        end
      end
      previous = result;
    end
    $display("FIGURE sticky_first_kept_offset %0d", first_kept);
    if (switches != 1) begin
      fail($sformatf("STICKY switched %0d times between cleared and kept across the sweep",
                     switches));
    end
    if (first_kept < 0 || first_kept > CLEAR_REACH) begin
      fail($sformatf("first kept offset %0d outside 0 to %0d", first_kept, CLEAR_REACH));
    end
    report_sticky_reads();
  endtask

  // Two clearing writes, the second at once or a few APB cycles later, with
  // droops before, between and after them
  task automatic test_sticky_clear_pairs();
    int          gaps [4] = '{2, 4, 6, 10};
    logic [31:0] rdata;
    foreach (gaps[g]) begin
      for (int after = 0; after < 2; after++) begin
        for (int phase = 0; phase < 2; phase++) begin
          logic read_values [16];
          bit   read_taken [16];
          int   first_write;
          int   second_write;
          foreach (read_taken[r]) begin
            read_taken[r]  = 1'b0;
            read_values[r] = 1'b0;
          end

          // Before
          droop_pulse(edge_count + 4);
          apb_cycles(5);
          droop_read(rdata);
          sticky_is(rdata, 1'b1, "droop ahead of the clears");

          fork
            begin
              droop_write(clear_value());
              first_write = apb_write_edge;
              for (int r = 0; r < (gaps[g] - 2) / 2; r++) begin
                droop_read(rdata, 1'b1);
                if (apb_setup_edge - first_write >= 5) begin
                  sticky_is(rdata, 1'b1, "droop between the clears, before the second");
                end
              end
              droop_write(clear_value(), 1'b1);
              second_write = apb_write_edge;
              if (second_write - first_write != gaps[g]) begin
                fail($sformatf("second clear %0d APB edges after the first, planned %0d",
                               second_write - first_write, gaps[g]));
              end
              for (int r = 0; r < 5; r++) begin
                droop_read(rdata, phase == 0 || r > 0);
                read_values[apb_setup_edge - second_write] = rdata[1];
                read_taken[apb_setup_edge - second_write]  = 1'b1;
              end
            end
            begin
              real first_time;
              real second_time;
              @(negedge apb_clk);
              first_time  = $realtime + 3.0 * APB_HALF_PERIOD;
              second_time = first_time + gaps[g] * APB_PERIOD;

              // Between the first clear's effect and the second write
              droop_pulse(edge_after(first_time + CLEAR_REACH * period_ns) + 2);

              // After the second clear's effect, held or not
              if (after == 1) begin
                droop_pulse(edge_after(second_time + 2.0 * APB_PERIOD +
                                       CLEAR_REACH * period_ns) + 1);
              end
            end
          join
          apb_cycles(4);
          droop_read(rdata);
          sticky_is(rdata, after[0], $sformatf("clears %0d edges apart", gaps[g]));
          foreach (read_values[r]) begin
            if (!read_taken[r]) begin
              continue;
            end
            if ((r <= 3 && read_values[r] !== 1'b0) ||
                (r >= 4 && r <= 6 && read_values[r] !== 1'b0 && read_values[r] !== after[0]) ||
                (r >= 7 && read_values[r] !== after[0])) begin
              fail($sformatf("clears %0d edges apart: STICKY read %b at W2+%0d, settled %0d",
                             gaps[g], read_values[r], r, after));
            end
          end
        end
      end
    end
    report_sticky_reads();
  endtask

  // Writes that do not clear, and FLAG under writes
  task automatic test_sticky_writes();
    logic [31:0] quiet [5];
    logic [31:0] rdata;
    quiet = '{32'h0000_0000, 32'h0000_0001, 32'hffff_fffd, 32'h5555_5555,
              32'(random.word()) & 32'hffff_fffd};

    // STICKY at 1, then at 0, under writes with bit 1 at 0
    for (int level = 1; level >= 0; level--) begin
      if (level == 1) begin
        droop_pulse(edge_count + 4);
      end else begin
        droop_write(clear_value());
      end
      apb_cycles(5);
      foreach (quiet[v]) begin
        apb_write(12'h004 + 12'(v % 4), quiet[v]);
        droop_read(rdata, 1'b1);
        sticky_is(rdata, level[0], $sformatf("after a write of 0x%08h", quiet[v]));
        droop_read(rdata, 1'b1);
        sticky_is(rdata, level[0], $sformatf("after a write of 0x%08h", quiet[v]));
      end
    end

    // FLAG steady at each level through writes with bit 0 at 1
    for (int level = 1; level >= 0; level--) begin
      @(negedge clk);
      sensor_stimulus_pkg::droop_level = level[0];
      apb_cycles(6);
      droop_expect(level[0]);
      droop_write(32'h0000_0001);
      droop_read(rdata, 1'b1);
      if (rdata[0] !== level[0]) begin
        fail($sformatf("FLAG read %b after a write of 1, droop steady at %0d", rdata[0], level));
      end
      droop_write(32'hffff_ffff);
      for (int r = 0; r < 4; r++) begin
        droop_read(rdata, 1'b1);
        if (rdata[0] !== level[0]) begin
          fail($sformatf("FLAG read %b after a write of 0xffffffff, droop steady at %0d",
                         rdata[0], level));
        end
        if (r < 2) begin
          sticky_is(rdata, 1'b0, "clear window with the droop held");
        end else begin
          sticky_is(rdata, level[0], "after the clear with the droop held");
        end
      end
      apb_cycles(2);
    end
    sensor_stimulus_pkg::droop_level = 1'b0;
    report_sticky_reads();
  endtask

  // Main reset alone in a running stream, with a clear in flight
  task automatic test_sticky_main_reset();
    int          lengths [2] = '{1, 6};
    logic [31:0] rdata;
    bit          traffic_done;
    init_registers();
    traffic_done = 1'b0;
    fork
      store_traffic(traffic_done, 48'h0b00_0000);
      begin
        foreach (lengths[l]) begin
          for (int late = 0; late < 2; late++) begin
            droop_pulse(edge_count + 4);
            apb_cycles(5);
            droop_read(rdata);
            sticky_is(rdata, 1'b1, "droop ahead of the clear");

            // rst_n low from the second clk edge after W
            fork
              begin
                droop_write(clear_value());
                for (int r = 0; r < 4; r++) begin
                  droop_read(rdata, 1'b1);
                end
              end
              begin
                int first;
                @(negedge apb_clk);
                first       = edge_after($realtime + 3.0 * APB_HALF_PERIOD);
                reset_first = first + 1;
                reset_last  = reset_first + lengths[l] - 1;
                if (late == 1) begin
                  droop_pulse(first + ((lengths[l] == 1) ? 6 : 5));
                end
              end
            join
            $display("INFO main reset of %0d edges at edges %0d to %0d, clear at APB edge %0d",
                     lengths[l], reset_first, reset_last, apb_write_edge);
            apb_cycles(4);
            droop_read(rdata);
            sticky_is(rdata, late[0], $sformatf("clear in flight over a %0d-edge main reset",
                                                lengths[l]));
            wait_edge(reset_last + RESET_EDGES);
            init_registers();
          end
        end

        // STICKY through a reset with no clear
        droop_pulse(edge_count + 4);
        apb_cycles(5);
        schedule_reset(3, 3);
        droop_read(rdata);
        sticky_is(rdata, 1'b1, "read during a main reset");
        wait_edge(reset_last + RESET_EDGES);
        droop_read(rdata);
        sticky_is(rdata, 1'b1, "read after a main reset");
        init_registers();

        // Droop inside a long reset
        droop_write(clear_value());
        apb_cycles(4);
        droop_read(rdata);
        sticky_is(rdata, 1'b0, "clear ahead of the long reset");
        reset_first = edge_count + 3;
        reset_last  = reset_first + 19;
        droop_pulse(reset_first + 10);
        wait_edge(reset_last);
        apb_cycles(5);
        droop_read(rdata);
        sticky_is(rdata, 1'b1, "droop during a main reset");
        wait_edge(reset_last + RESET_EDGES);
        init_registers();
        traffic_done = 1'b1;
      end
    join
    report_sticky_reads();
  endtask

  // APB reset alone in a running stream, with a clear in flight. Reads start
  // at L+1 or L+2. After the reset come no droop, one in the cycles that
  // the reset's clear may still cover, or one that it must leave.
  task automatic test_sticky_apb_reset();
    int          lengths [2] = '{1, 4};
    logic [31:0] rdata;
    bit          traffic_done;
    init_registers();
    traffic_done = 1'b0;
    fork
      store_traffic(traffic_done, 48'h0c00_0000);
      begin
        foreach (lengths[l]) begin
          for (int after = 0; after < 3; after++) begin
            for (int phase = 0; phase < 2; phase++) begin
              droop_pulse(edge_count + 4);
              apb_cycles(5);
              droop_read(rdata);
              sticky_is(rdata, 1'b1, "droop ahead of the clear");

              // apb_rst_n low from W+1
              fork
                begin
                  droop_write(clear_value());
                  apb_wait_edge(apb_reset_last - 1 + phase);
                  for (int r = 0; r < 5; r++) begin
                    droop_read(rdata, r > 0);
                    if (apb_setup_edge - apb_reset_last <= 2) begin
                      sticky_is(rdata, 1'b0, "read at L+1 or L+2");
                    end
                  end
                end
                begin
                  real reset_end;
                  @(negedge apb_clk);
                  apb_reset_first = apb_edge + 3;
                  apb_reset_last  = apb_reset_first + lengths[l] - 1;
                  reset_end       = $realtime +
                                    (2 * (apb_reset_last - apb_edge) + 1) * APB_HALF_PERIOD;

                  // In the reset, then after it
                  droop_pulse(edge_after(reset_end - APB_PERIOD - 3.0));
                  if (after == 1) begin
                    droop_pulse(edge_after(reset_end + 1.0));
                  end else if (after == 2) begin
                    droop_pulse(edge_after(reset_end + CLEAR_REACH * period_ns));
                  end
                end
              join
              apb_cycles(4);
              droop_read(rdata);
              if (after != 1) begin
                sticky_is(rdata, after == 2, $sformatf("APB reset of %0d edges", lengths[l]));
              end
              $display("INFO APB reset of %0d edges at APB edges %0d to %0d, droop after %0d: settled %b",
                       lengths[l], apb_reset_first, apb_reset_last, after, rdata[1]);
            end
          end
        end

        // Reset with STICKY set and no clear
        droop_pulse(edge_count + 4);
        apb_cycles(5);
        apb_reset_first = apb_edge + 2;
        apb_reset_last  = apb_reset_first;
        apb_wait_edge(apb_reset_last - 1);
        for (int r = 0; r < 4; r++) begin
          droop_read(rdata, r > 0);
          sticky_is(rdata, 1'b0, "after an APB reset with no clear");
        end
        traffic_done = 1'b1;
      end
    join
    report_sticky_reads();
  endtask

  // DROOP access in the first cycle after each kind of reset
  task automatic test_sticky_first_access();
    int          lengths [2] = '{1, 3};
    logic [31:0] rdata;

    // APB reset, droop held at each level, read or clear with S at L+1 or L+2
    foreach (lengths[l]) begin
      for (int level = 0; level < 2; level++) begin
        for (int kind = 0; kind < 3; kind++) begin
          @(negedge clk);
          sensor_stimulus_pkg::droop_level = level[0];
          apb_cycles(6);
          apb_reset_first = apb_edge + 2;
          apb_reset_last  = apb_reset_first + lengths[l] - 1;
          apb_wait_edge(apb_reset_last - 1 + (kind == 1));
          if (kind == 2) begin
            droop_write(clear_value());
            if (apb_write_edge != apb_reset_last + 2) begin
              fail("clearing write after the APB reset did not complete at L+2");
            end
          end else begin
            droop_read(rdata);
            sticky_is(rdata, 1'b0, $sformatf("first read after an APB reset of %0d edges",
                                             lengths[l]));
          end
          for (int r = 0; r < 5; r++) begin
            droop_read(rdata, 1'b1);
          end
          apb_cycles(2);
          droop_read(rdata);
          sticky_is(rdata, level[0], "settled after the APB reset");
        end
      end
    end
    sensor_stimulus_pkg::droop_level = 1'b0;
    apb_cycles(6);

    // Main reset that ends just before an APB setup phase starts
    foreach (lengths[l]) begin
      for (int kind = 0; kind < 2; kind++) begin
        real setup_start;
        droop_pulse(edge_count + 4);
        apb_cycles(5);
        @(negedge apb_clk);
        setup_start = $realtime + APB_PERIOD;
        reset_last  = edge_after(setup_start) - 1;
        reset_first = reset_last - lengths[l] + 1;
        if (kind == 0) begin
          droop_read(rdata);
          sticky_is(rdata, 1'b1, "first read after a main reset");
          if (rdata[0] !== 1'b0) begin
            fail("FLAG read 1 after a main reset with no droop");
          end
        end else begin
          droop_write(clear_value());
          for (int r = 0; r < 4; r++) begin
            droop_read(rdata, 1'b1);
          end
          sticky_is(rdata, 1'b0, "clear in the first cycle after a main reset");
        end
        $display("INFO main reset edges %0d to %0d, last at %0.1f ns, setup phase from %0.1f ns",
                 reset_first, reset_last, reset_last * period_ns - period_ns / 2.0, setup_start);
        wait_edge(reset_last + RESET_EDGES);
      end
    end
    report_sticky_reads();
  endtask

  // APB reset alone with one droop cycle swept over the end of the held
  // window. Offset k is the droop cycle that ends k clk edges after the
  // first edge that follows L+1. Reads start at L+1 or L+2, alternating with
  // the offset. A read sequence sees only every other edge, so offsets within
  // CLEAR_REACH of L+1 are run once in each phase.
  task automatic test_sticky_reset_sweep();
    localparam int FIRST_OFFSET = -25;
    localparam int LAST_OFFSET  = 10;
    int          lengths [2] = '{1, 4};
    logic [31:0] rdata;
    foreach (lengths[l]) begin
      int    last_cleared;
      int    first_kept;
      string free_values;
      last_cleared = FIRST_OFFSET - 1;
      first_kept   = LAST_OFFSET + 1;
      free_values  = "";
      for (int trial = 0; trial < 2 * (LAST_OFFSET - FIRST_OFFSET + 1); trial++) begin
        int    offset;
        int    phase;
        int    lead;
        int    first_droop;
        int    release_edge;
        real   first_low_time;
        real   release_time;
        real   droop_end;
        int    read_edges [$];
        real   read_times [$];
        logic  read_values [$];
        bit    cleared;
        bit    kept;
        bit    kept_checked;
        string kind;
        offset = FIRST_OFFSET + trial / 2;
        phase  = (trial / 2 + trial % 2 + l) % 2;
        if (trial % 2 == 1 && (offset < -CLEAR_REACH || offset > CLEAR_REACH)) begin
          continue;
        end

        // Clear, then plan the reset so that the earliest droop comes after W+5
        droop_write(clear_value());
        lead            = 5 + int'($ceil((-FIRST_OFFSET + 1) * period_ns / APB_PERIOD));
        apb_reset_last  = apb_write_edge + lead - 1;
        apb_reset_first = apb_reset_last - lengths[l] + 1;
        first_low_time  = $realtime + (2 * (apb_reset_first - apb_edge) - 1) * APB_HALF_PERIOD;
        release_time    = $realtime + (2 * (apb_reset_last + 1 - apb_edge) - 1) * APB_HALF_PERIOD;
        release_edge    = edge_after(release_time);
        first_droop     = droop_ends.size();

        fork
          droop_pulse(release_edge + offset);
          begin
            apb_wait_edge(apb_reset_last - 1 + phase);
            for (int r = 0; r < 5 - phase; r++) begin
              droop_read(rdata, r > 0);
              read_edges.push_back(apb_setup_edge - apb_reset_last);
              read_times.push_back(apb_setup_time);
              read_values.push_back(rdata[1]);
            end
          end
        join

        if (droop_ends.size() - first_droop != 1) begin
          fail($sformatf("reset sweep offset %0d: %0d droop cycles, planned 1", offset,
                         droop_ends.size() - first_droop));
          continue;
        end
        if (droop_edges[first_droop] - release_edge != offset) begin
          $display("INFO reset sweep: droop cycle at offset %0d, planned %0d",
                   droop_edges[first_droop] - release_edge, offset);
        end

        // Held side up to edge L+1, kept side past the hold bound
        droop_end = droop_ends[first_droop];
        cleared   = droop_end <= release_time;
        kept      = droop_end > release_time + CLEAR_REACH * period_ns;
        if (cleared) begin
          kind = (droop_end - period_ns >= first_low_time + CLEAR_REACH * period_ns) ?
                 "inside the hold" : "ahead of the hold";
          last_cleared = offset;
        end else if (kept) begin
          kind = "after the hold bound";
          if (offset < first_kept) begin
            first_kept = offset;
          end
        end else begin
          kind        = "at the hold bound";
          free_values = {free_values, $sformatf(" %0d/L+%0d:%b", offset, read_edges[0],
                                                read_values[$])};
        end

        kept_checked = 1'b0;
        foreach (read_values[r]) begin
          string what;
          what = $sformatf("APB reset of %0d edges, droop cycle %s ending %0.1f ns from L+1",
                           lengths[l], kind, droop_end - release_time);
          if (read_edges[r] <= 2 && read_values[r] !== 1'b0) begin
            fail($sformatf("%s: STICKY read %b at L+%0d", what, read_values[r], read_edges[r]));
          end else if (cleared && read_values[r] !== 1'b0) begin
            fail($sformatf("%s: STICKY read %b at L+%0d, droop not cleared", what,
                           read_values[r], read_edges[r]));
          end else if (kept && read_times[r] - droop_end >= SET_WINDOW_NS) begin
            kept_checked = 1'b1;
            if (read_values[r] !== 1'b1) begin
              fail($sformatf("%s: STICKY read %b at L+%0d, droop lost", what, read_values[r],
                             read_edges[r]));
            end
          end
        end
        if (kept && !kept_checked) begin
          fail($sformatf("reset sweep offset %0d: no read 4 APB cycles after the droop", offset));
        end
      end
      $display("INFO APB reset of %0d edges: cleared to offset %0d, kept from offset %0d, at the bound%s",
               lengths[l], last_cleared, first_kept, free_values);
    end
    report_sticky_reads();
  endtask

  // Four clearing writes back to back at W1, W1+2, W1+4 and W1+6, so each of
  // the last three can be held. Droops are placed before, between and after
  // the writes, and each plan is read from S = W4+1 and from S = W4+2.
  task automatic test_sticky_clear_four();
    string       places [8] = '{"before W1", "W1 to W2", "W2 to W3", "over W3", "W3 to W4",
                                "just before W4", "after the last clear", "late after it"};
    int          plans [12] = '{'h00, 'h01, 'h02, 'h04, 'h08, 'h10, 'h20, 'h40, 'h80,
                                'h27, 'h61, 'h96};
    logic [31:0] rdata;
    foreach (plans[p]) begin
      for (int phase = 0; phase < 2; phase++) begin
        int    writes [4];
        real   write_times [4];
        int    first_droop;
        int    planned;
        int    read_edges [$];
        real   read_times [$];
        logic  read_values [$];
        real   kept_after;
        real   last_end;
        bit    all_cleared;
        bit    any_kept;
        string where;

        first_droop = droop_ends.size();
        fork
          begin
            @(negedge apb_clk);
            apb_cycles(2);
            for (int w = 0; w < 4; w++) begin
              droop_write(clear_value(), w > 0);
              writes[w] = apb_write_edge;
            end
            for (int r = 0; r < 5; r++) begin
              droop_read(rdata, phase == 0 || r > 0);
              read_edges.push_back(apb_setup_edge - writes[3]);
              read_times.push_back(apb_setup_time);
              read_values.push_back(rdata[1]);
            end
          end
          begin
            @(negedge apb_clk);
            write_times[0] = $realtime + 9.0 * APB_HALF_PERIOD;
            for (int w = 1; w < 4; w++) begin
              write_times[w] = write_times[0] + w * 2.0 * APB_PERIOD;
            end
            kept_after = write_times[3] + 2.0 * APB_PERIOD + CLEAR_REACH * period_ns;
            if (plans[p][0]) droop_pulse(edge_after(write_times[0] - 2.0 * APB_PERIOD));
            if (plans[p][1]) droop_pulse(edge_after(write_times[0] + APB_PERIOD));
            if (plans[p][2]) droop_pulse(edge_after(write_times[1] + APB_PERIOD));
            if (plans[p][3]) droop_pulse(edge_after(write_times[2]));
            if (plans[p][4]) droop_pulse(edge_after(write_times[2] + APB_PERIOD));
            if (plans[p][5]) droop_pulse(edge_after(write_times[3]) - 1);
            if (plans[p][6]) droop_pulse(edge_after(kept_after));
            if (plans[p][7]) droop_pulse(edge_after(write_times[3] + SET_WINDOW_NS));
          end
        join

        // Plan as run
        where   = "";
        planned = 0;
        foreach (places[b]) begin
          if (plans[p][b]) begin
            where = {where, (planned > 0) ? ", " : "", places[b]};
            planned++;
          end
        end
        if (where == "") begin
          where = "no droop";
        end
        for (int w = 1; w < 4; w++) begin
          if (writes[w] - writes[0] != 2 * w) begin
            fail($sformatf("four clears: write %0d at W1+%0d, planned W1+%0d", w + 1,
                           writes[w] - writes[0], 2 * w));
          end
        end
        if (droop_ends.size() - first_droop != planned) begin
          fail($sformatf("four clears, %s: %0d droop cycles, planned %0d", where,
                         droop_ends.size() - first_droop, planned));
        end

        // Settled value by the latest cycle in which the held clear of W4 can take effect
        all_cleared = 1'b1;
        any_kept    = 1'b0;
        last_end    = 0.0;
        for (int d = first_droop; d < droop_ends.size(); d++) begin
          all_cleared &= droop_ends[d] <= write_times[3];
          any_kept    |= droop_ends[d] > kept_after;
          last_end     = droop_ends[d];
        end
        if (!all_cleared && !any_kept) begin
          fail($sformatf("four clears, %s: droop cycle between W4 and the clear bound", where));
        end

        foreach (read_values[r]) begin
          bit in_window;
          in_window = 1'b0;
          foreach (writes[w]) begin
            in_window |= read_edges[r] + writes[3] - writes[w] inside {[1:3]};
          end
          if (in_window && read_values[r] !== 1'b0) begin
            fail($sformatf("four clears, %s: STICKY read %b at W4+%0d, in a clear window",
                           where, read_values[r], read_edges[r]));
          end else if (all_cleared && read_values[r] !== 1'b0) begin
            fail($sformatf("four clears, %s: STICKY read %b at W4+%0d, droop not cleared by W4",
                           where, read_values[r], read_edges[r]));
          end else if (any_kept && read_edges[r] >= 7 && read_times[r] - last_end >= SET_WINDOW_NS &&
                       read_values[r] !== 1'b1) begin
            fail($sformatf("four clears, %s: STICKY read %b at W4+%0d, droop after the clear lost",
                           where, read_values[r], read_edges[r]));
          end
        end
        $display("INFO four clears at APB edges %0d to %0d, %s, read from W4+%0d: settled %b",
                 writes[0], writes[3], where, read_edges[0], read_values[$]);
      end
    end
    report_sticky_reads();
  endtask

  // ==========================================================================
  // Droop run for sign-off
  // ==========================================================================

  // Quiet point between chained tests: block idle, both resets over, no
  // droop, and STICKY cleared with every set and clear window closed. The
  // waits of 8 APB cycles cover the held clear bound (W+7) and the set
  // window, and keep the clear from being taken as held behind an earlier one.
  task automatic sticky_clean_start(string name);
    logic [31:0] rdata;
    sensor_stimulus_pkg::droop_level = 1'b0;
    wait_idle();
    wait_edge(reset_last + RESET_EDGES);
    while (apb_edge <= apb_reset_last + 2) begin
      @(negedge apb_clk);
    end
    cycles(4);
    if (throttle !== 1'b0) begin
      fail($sformatf("throttle %b at the start of %s", throttle, name));
    end
    apb_cycles(8);
    droop_write(clear_value());
    apb_cycles(8);
    droop_read(rdata);
    sticky_is(rdata, 1'b0, $sformatf("clean start of %s", name));
    sticky_reads  = 0;
    sticky_either = '{0, 0};
    $display("INFO %s starts at clk edge %0d, APB edge %0d", name, edge_count, apb_edge);
  endtask

  task automatic test_droop_sticky();
    test_droop();
    sticky_clean_start("sticky_pulses");
    test_sticky_pulses();
    sticky_clean_start("sticky_set_wins");
    test_sticky_set_wins();
    sticky_clean_start("sticky_clear_pairs");
    test_sticky_clear_pairs();
    sticky_clean_start("sticky_writes");
    test_sticky_writes();
    sticky_clean_start("sticky_main_reset");
    test_sticky_main_reset();
    sticky_clean_start("sticky_apb_reset");
    test_sticky_apb_reset();
    sticky_clean_start("sticky_first_access");
    test_sticky_first_access();
    sticky_clean_start("sticky_reset_sweep");
    test_sticky_reset_sweep();
    sticky_clean_start("sticky_clear_four");
    test_sticky_clear_four();
  endtask

  // ==========================================================================
  // Run
  // APB reset runs in one, since the sign-off bench takes twelve runs at
  // most. CTRL is written back to its reset value between them.
  task automatic test_apb_resets();
    test_apb_reset();
    wait_idle();
    apb_write(12'h008, 32'h0000_0001);
    apb_cycles(8);
    test_apb_reset_first_edge();
    wait_idle();
    apb_write(12'h008, 32'h0000_0001);
    apb_cycles(8);
    test_apb_reset_held();
  endtask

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
      "apb_reset":     test_apb_resets();
      "apb_reset_alone":      test_apb_reset();
      "apb_reset_first_edge": test_apb_reset_first_edge();
      "apb_reset_held":       test_apb_reset_held();
      "random":        test_random();
      "field_streams": test_field_streams();
      "sticky_pulses":       test_sticky_pulses();
      "sticky_set_wins":     test_sticky_set_wins();
      "sticky_clear_pairs":  test_sticky_clear_pairs();
      "sticky_writes":       test_sticky_writes();
      "sticky_main_reset":   test_sticky_main_reset();
      "sticky_apb_reset":    test_sticky_apb_reset();
      "sticky_first_access": test_sticky_first_access();
      "sticky_reset_sweep":  test_sticky_reset_sweep();
      "sticky_clear_four":   test_sticky_clear_four();
      "droop_sticky":        test_droop_sticky();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
