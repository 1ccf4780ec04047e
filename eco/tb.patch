diff -ruN a/tb/vsu_tb.sv b/tb/vsu_tb.sv
--- a/tb/vsu_tb.sv
+++ b/tb/vsu_tb.sv
@@ -183,6 +183,7 @@
   logic            droop_sampled [2]     = '{1'b0, 1'b0};
   int              droop_rise_edge       = -1;
   int              droop_result          = -1;
+  real             edge_time             = 0.0;
 
   // ==========================================================================
   // Reporting
@@ -231,6 +232,8 @@
   // ==========================================================================
   always @(posedge clk) begin
     edge_count = edge_count + 1;
+    edge_time  = $realtime;
+    record_droop_cycle();
     monitor_main();
   end
 
@@ -636,6 +639,7 @@
       apb_rdata_sample  = apb_prdata;
       apb_slverr_sample = apb_pslverr;
     end
+    track_sticky_apb();
   end
 
   always @(negedge apb_clk) begin
@@ -644,11 +648,15 @@
 
   // One transfer, setup then access. Outside a reset the access must
   // complete at its first edge. A master that is given more access edges
-  // drops the transfer after them.
+  // drops the transfer after them. A chained transfer starts its setup phase
+  // at once, so that it follows the previous access with no idle cycle.
   task automatic apb_transfer(input bit write, input logic [11:0] address,
                               input logic [31:0] value, output logic [31:0] rdata,
-                              output logic slverr, output bit done, input int access_edges = 1);
-    @(negedge apb_clk);
+                              output logic slverr, output bit done, input int access_edges = 1,
+                              input bit chained = 1'b0);
+    if (!chained) begin
+      @(negedge apb_clk);
+    end
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite  = write;
@@ -673,11 +681,11 @@
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
-                           input bit error_expected = 1'b0);
+                           input bit error_expected = 1'b0, input bit chained = 1'b0);
     logic [31:0] rdata;
     logic        slverr;
     bit          done;
-    apb_transfer(1'b1, address, value, rdata, slverr, done);
+    apb_transfer(1'b1, address, value, rdata, slverr, done, 1, chained);
     if (slverr !== error_expected) begin
       fail($sformatf("APB write of 0x%03h: apb_pslverr %b, expected %b", address, slverr,
                      error_expected));
@@ -685,10 +693,10 @@
   endtask
 
   task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
-                          input bit error_expected = 1'b0);
+                          input bit error_expected = 1'b0, input bit chained = 1'b0);
     logic slverr;
     bit   done;
-    apb_transfer(1'b0, address, '0, rdata, slverr, done);
+    apb_transfer(1'b0, address, '0, rdata, slverr, done, 1, chained);
     if (slverr !== error_expected) begin
       fail($sformatf("APB read of 0x%03h: apb_pslverr %b, expected %b", address, slverr,
                      error_expected));
@@ -709,6 +717,249 @@
     repeat (count) @(negedge apb_clk);
   endtask
 
+  task automatic apb_wait_edge(int target);
+    if (apb_edge > target) begin
+      fail($sformatf("bench reached APB edge %0d after its target %0d", apb_edge, target));
+    end
+    while (apb_edge < target) begin
+      @(negedge apb_clk);
+    end
+  endtask
+
+  // ==========================================================================
+  // Sticky droop reference
+  // ==========================================================================
+  // The expected DROOP value is built from the ports alone. A droop cycle is
+  // a clk cycle in which throttle, the droop register's output, holds 1.
+  // Clearing writes and APB resets are taken from the APB ports. Each bound
+  // is held to its loose end, so that a read is only failed where the
+  // interface document leaves no choice.
+  localparam real APB_PERIOD    = 2.0 * APB_HALF_PERIOD;
+  localparam real SET_WINDOW_NS = 4.0 * APB_PERIOD;
+  localparam int  CLEAR_REACH   = 4;
+  localparam int  HELD_REACH    = 4;
+
+  typedef struct {
+    bit  apb_reset;
+    int  apb_edge;
+    real cleared_to;
+    real kept_after;
+    bit  held;
+  } sticky_clear_t;
+
+  real           droop_ends [$];
+  int            droop_edges [$];
+  sticky_clear_t sticky_clears [$];
+  real           clear_time        = 0.0;
+  bit            clear_edge_due    = 1'b0;
+  int            clear_next_edge   = -1;
+  real           throttle_change   = 0.0;
+  real           apb_low_time      = 0.0;
+  int            apb_setup_edge    = -1;
+  real           apb_setup_time    = 0.0;
+  logic [1:0]    apb_setup_flag    = 2'b11;
+  int            apb_write_edge    = -1;
+  int            sticky_reads      = 0;
+  int            sticky_either [2] = '{0, 0};
+
+  // Edge events on purpose. Verilator takes a level event list as
+  // combinational logic, and this body reads nothing but the time.
+  always @(posedge throttle or negedge throttle) begin
+    throttle_change = $realtime;
+  end
+
+  // Called at each clk edge, where throttle still shows the cycle that ends.
+  // An edge at the same time as W is not after W, whichever block runs first.
+  function automatic void record_droop_cycle();
+    if (clear_edge_due && $realtime > clear_time) begin
+      clear_next_edge = edge_count;
+      clear_edge_due  = 1'b0;
+    end
+    if (throttle === 1'b1) begin
+      droop_ends.push_back($realtime);
+      droop_edges.push_back(edge_count);
+    end
+  endfunction
+
+  // A clear whose W follows an earlier clear within HELD_REACH APB edges may
+  // have been held behind it, so it gets the later bound of a held clear.
+  function automatic void add_sticky_clear(bit apb_reset, int apb_edge_number, real cleared_to,
+                                           real kept_after);
+    sticky_clear_t clear;
+    clear.apb_reset  = apb_reset;
+    clear.apb_edge   = apb_edge_number;
+    clear.cleared_to = cleared_to;
+    clear.kept_after = kept_after;
+    clear.held       = !apb_reset && sticky_clears.size() > 0 &&
+                       apb_edge_number - sticky_clears[$].apb_edge <= HELD_REACH;
+    if (clear.held) begin
+      clear.kept_after += 2.0 * APB_PERIOD;
+    end
+    sticky_clears.push_back(clear);
+  endfunction
+
+  // FLAG is known once throttle and the APB domain have been steady for
+  // the four cycles of the set window
+  function automatic logic [1:0] flag_allowed();
+    if ($isunknown(throttle) || $realtime - throttle_change < SET_WINDOW_NS ||
+        $realtime - apb_low_time < SET_WINDOW_NS) begin
+      return 2'b11;
+    end
+    return throttle ? 2'b10 : 2'b01;
+  endfunction
+
+  function automatic void track_sticky_apb();
+    if (apb_rst_n !== 1'b1) begin
+      apb_low_time = $realtime;
+      return;
+    end
+
+    // End of an APB reset: its clear runs to at most 4 clk cycles after L+1
+    if (apb_last_low == apb_edge - 1) begin
+      add_sticky_clear(1'b1, apb_last_low, apb_low_time, $realtime + CLEAR_REACH * period_ns);
+    end
+
+    if (apb_psel && !apb_penable) begin
+      apb_setup_edge = apb_edge;
+      apb_setup_time = $realtime;
+      apb_setup_flag = flag_allowed();
+    end
+    if (apb_done && apb_pwrite) begin
+      apb_write_edge = apb_edge;
+      if (apb_paddr[11:2] == 10'd1 && apb_pwdata[1] === 1'b1) begin
+        add_sticky_clear(1'b0, apb_edge, $realtime, $realtime + CLEAR_REACH * period_ns);
+        clear_time     = $realtime;
+        clear_edge_due = 1'b1;
+      end
+    end
+  endfunction
+
+  // Values that a STICKY read with setup edge S may return, bit v for value
+  // v. The last clear or APB reset ahead of S decides the window, and only
+  // droop cycles that it may have missed count.
+  function automatic logic [1:0] sticky_allowed(int setup_edge, real setup_time,
+                                                output string where);
+    sticky_clear_t last;
+    bit            cleared;
+    bit            may_set;
+    bit            must_set;
+    int            since;
+    logic [1:0]    allowed;
+    cleared = 1'b0;
+    since   = 0;
+    where   = "no clear";
+    foreach (sticky_clears[c]) begin
+      if (sticky_clears[c].apb_edge < setup_edge) begin
+        last    = sticky_clears[c];
+        cleared = 1'b1;
+      end
+    end
+
+    // Clear windows
+    if (cleared) begin
+      since = setup_edge - last.apb_edge;
+      where = $sformatf("%s+%0d%s", last.apb_reset ? "L" : "W", since, last.held ? " held" : "");
+      if (since <= (last.apb_reset ? 2 : 3)) begin
+        return 2'b01;
+      end
+    end
+
+    // Droop cycles by the first two rows
+    may_set  = 1'b0;
+    must_set = 1'b0;
+    foreach (droop_ends[d]) begin
+      if (droop_ends[d] >= setup_time || (cleared && droop_ends[d] <= last.cleared_to)) begin
+        continue;
+      end
+      may_set = 1'b1;
+      if ((!cleared || droop_ends[d] > last.kept_after) &&
+          setup_time - droop_ends[d] >= SET_WINDOW_NS) begin
+        must_set = 1'b1;
+      end
+    end
+    allowed = must_set ? 2'b10 : (may_set ? 2'b11 : 2'b01);
+
+    // Rows at W+4, or W+4 to W+6 for a held clear
+    if (cleared && !last.apb_reset && (since == 4 || (last.held && since <= 6))) begin
+      allowed[0] = 1'b1;
+    end
+    return allowed;
+  endfunction
+
+  function automatic bit allows(logic [1:0] allowed, logic value);
+    return (value === 1'b0 && allowed[0]) || (value === 1'b1 && allowed[1]);
+  endfunction
+
+  function automatic string allowed_text(logic [1:0] allowed);
+    return (allowed == 2'b01) ? "0" : ((allowed == 2'b10) ? "1" : "0 or 1");
+  endfunction
+
+  function automatic string last_droop_text(real setup_time);
+    for (int d = droop_ends.size() - 1; d >= 0; d--) begin
+      if (droop_ends[d] < setup_time) begin
+        return $sformatf("last droop cycle ended %0.1f ns before S", setup_time - droop_ends[d]);
+      end
+    end
+    return "no droop cycle before S";
+  endfunction
+
+  // DROOP read checked against the reference. The setup edge and FLAG
+  // window are those that the APB monitor saw for this transfer.
+  task automatic droop_read(output logic [31:0] rdata, input bit chained = 1'b0);
+    logic [1:0] sticky;
+    logic [1:0] flag;
+    string      where;
+    apb_read(12'h004, rdata, 1'b0, chained);
+    flag   = apb_setup_flag;
+    sticky = sticky_allowed(apb_setup_edge, apb_setup_time, where);
+    sticky_reads++;
+    if (rdata[31:2] !== '0) begin
+      fail($sformatf("DROOP read returned 0x%08h with unused bits set", rdata));
+    end
+    if (!allows(flag, rdata[0])) begin
+      fail($sformatf("DROOP read at APB edge %0d returned FLAG %b, throttle steady at %b",
+                     apb_setup_edge, rdata[0], flag[1]));
+    end
+    if (!allows(sticky, rdata[1])) begin
+      fail($sformatf("DROOP read at %s (S = APB edge %0d) returned STICKY %b, expected %s, %s",
+                     where, apb_setup_edge, rdata[1], allowed_text(sticky),
+                     last_droop_text(apb_setup_time)));
+    end else if (sticky == 2'b11) begin
+      sticky_either[rdata[1]]++;
+    end
+  endtask
+
+  // STICKY of the last read, checked against a value that the test itself
+  // knows, as a cross-check of the reference
+  function automatic void sticky_is(logic [31:0] rdata, logic expected, string what);
+    if (rdata[1] !== expected) begin
+      fail($sformatf("%s: STICKY read %b at S = APB edge %0d, expected %b", what, rdata[1],
+                     apb_setup_edge, expected));
+    end
+  endfunction
+
+  task automatic droop_write(input logic [31:0] value, input bit chained = 1'b0);
+    apb_write(12'h004, value, 1'b0, chained);
+  endtask
+
+  function automatic logic [31:0] clear_value();
+    return 32'(random.word()) | 32'h2;
+  endfunction
+
+  task automatic droop_expect(input logic flag);
+    logic [31:0] rdata;
+    droop_read(rdata);
+    if (rdata[0] !== flag) begin
+      fail($sformatf("DROOP read returned FLAG %b, expected %b", rdata[0], flag));
+    end
+  endtask
+
+  function automatic void report_sticky_reads();
+    $display("INFO DROOP reads checked %0d, in a window that allows either value %0d (0: %0d, 1: %0d)",
+             sticky_reads, sticky_either[0] + sticky_either[1], sticky_either[0],
+             sticky_either[1]);
+  endfunction
+
   // ==========================================================================
   // Test helpers
   // ==========================================================================
@@ -793,6 +1044,34 @@
     wait_edge(reset_last);
   endtask
 
+  // First clk edge after a time, as an edge number
+  function automatic int edge_after(real time_ns);
+    return edge_count + int'($floor((time_ns - edge_time) / period_ns)) + 1;
+  endfunction
+
+  // Droop register high in the clk cycle that ends at edge end_edge. The
+  // sensor takes the level one edge ahead of the register.
+  task automatic droop_pulse(int end_edge, int length = 1);
+    if (edge_count > end_edge - 3) begin
+      fail($sformatf("droop cycle ending at edge %0d placed too late", end_edge));
+    end
+    wait_edge(end_edge - 3);
+    sensor_stimulus_pkg::droop_level = 1'b1;
+    cycles(length);
+    sensor_stimulus_pkg::droop_level = 1'b0;
+  endtask
+
+  // Random stores until done is set
+  task automatic store_traffic(ref bit done, input logic [47:0] address);
+    while (!done) begin
+      store_desc_t desc;
+      desc = random_store(address);
+      push_store(desc, random_mask(random));
+      address = {address[47:6] + 42'(line_count(desc)), 6'b0};
+      wait_queue_below(4);
+    end
+  endtask
+
   function automatic void random_writebacks(int count);
     for (int w = 0; w < count; w++) begin
       push_writeback(random.below(REGISTERS), random.wide());
@@ -1512,21 +1791,21 @@
     apb_cycles(8);
     apb_expect(12'h000, {1'b1, 21'b0, ~code});
 
-    // Droop status
+    // Droop status, with STICKY from the sticky reference
     @(negedge clk);
     sensor_stimulus_pkg::droop_level = 1'b1;
     apb_cycles(4);
-    apb_expect(12'h004, 32'h1);
+    droop_expect(1'b1);
     @(negedge clk);
     sensor_stimulus_pkg::droop_level = 1'b0;
     apb_cycles(4);
-    apb_expect(12'h004, 32'h0);
+    droop_expect(1'b0);
 
     // Read-only registers ignore writes without an error
     apb_write(12'h000, 32'h8000_0155);
     apb_write(12'h004, 32'h0000_0001);
     apb_expect(12'h000, {1'b1, 21'b0, ~code});
-    apb_expect(12'h004, 32'h0);
+    droop_expect(1'b0);
 
     // Unmapped addresses
     apb_expect(12'h00c, 32'h0, 1'b1);
@@ -1732,6 +2011,849 @@
   endtask
 
   // ==========================================================================
+  // Sticky droop tests
+  // ==========================================================================
+
+  // One-cycle droops at random points between DROOP reads
+  task automatic test_sticky_pulses();
+    localparam int TRIALS = 24;
+    logic [31:0] rdata;
+    int          missed;
+    missed = 0;
+    droop_write(clear_value());
+    apb_cycles(2);
+    for (int trial = 0; trial < TRIALS; trial++) begin
+      bit flag_seen;
+      int end_edge;
+      droop_read(rdata);
+      flag_seen = 1'b0;
+      end_edge  = edge_count + random.range(4, 60);
+      fork
+        droop_pulse(end_edge);
+        begin
+          while (edge_count < end_edge + 50) begin
+            int gap;
+            gap = random.below(3);
+            apb_cycles(gap);
+            droop_read(rdata, gap == 0 && random.chance(50));
+            flag_seen |= rdata[0] === 1'b1;
+          end
+        end
+      join
+
+      // At least 4 APB cycles after the droop cycle
+      apb_cycles(random.below(3));
+      droop_read(rdata);
+      sticky_is(rdata, 1'b1, "one-cycle droop");
+      flag_seen |= rdata[0] === 1'b1;
+      if (!flag_seen) begin
+        missed++;
+      end
+
+      droop_write(clear_value());
+      apb_cycles(random.below(4));
+    end
+    droop_read(rdata);
+    $display("INFO one-cycle droops: %0d of %0d never seen in FLAG, every one kept in STICKY",
+             missed, TRIALS);
+    if (missed == 0) begin
+      fail("FLAG showed every one-cycle droop, so no droop was left to STICKY alone");
+    end
+    report_sticky_reads();
+  endtask
+
+  // One-cycle droop swept across the cycle in which a clear takes effect.
+  // Offset k names the droop cycle that ends at the (k+1)th clk edge after
+  // W, so offset 0 is the cycle that contains W and offset 2 is cycle K in
+  // simulation. Results are filed by the offset that throttle showed, since
+  // the planned one rests on the sensor and droop register latency.
+  task automatic test_sticky_set_wins();
+    localparam int FIRST_OFFSET = -4;
+    localparam int LAST_OFFSET  = 9;
+    localparam int OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;
+    localparam int K_OFFSET     = 2;
+    logic [31:0] rdata;
+    logic        kept [2][OFFSETS];
+    bit          swept [2][OFFSETS];
+    int          switches;
+    int          first_kept;
+    logic        previous;
+    for (int planned = FIRST_OFFSET; planned <= LAST_OFFSET; planned++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        logic read_values [16];
+        bit   read_taken [16];
+        int   write_edge;
+        int   first_droop;
+        int   offset;
+        foreach (read_taken[r]) begin
+          read_taken[r]  = 1'b0;
+          read_values[r] = 1'b0;
+        end
+
+        // STICKY set well ahead of the clear
+        droop_pulse(edge_count + 4);
+        apb_cycles(5);
+        droop_read(rdata);
+        sticky_is(rdata, 1'b1, "droop ahead of the sweep");
+        first_droop = droop_edges.size();
+
+        // Reads at odd edges after W, or at even ones for phase 1
+        fork
+          begin
+            droop_write(clear_value());
+            write_edge = apb_write_edge;
+            for (int r = 0; r < 4; r++) begin
+              droop_read(rdata, phase == 0 || r > 0);
+              read_values[apb_setup_edge - write_edge] = rdata[1];
+              read_taken[apb_setup_edge - write_edge]  = 1'b1;
+            end
+          end
+          begin
+            @(negedge apb_clk);
+            droop_pulse(edge_after($realtime + 3.0 * APB_HALF_PERIOD) + planned);
+          end
+        join
+        apb_cycles(4);
+        droop_read(rdata);
+
+        // Offset as seen at the ports
+        if (droop_edges.size() - first_droop != 1) begin
+          fail($sformatf("planned offset %0d: %0d droop cycles seen, one placed", planned,
+                         droop_edges.size() - first_droop));
+          continue;
+        end
+        offset = droop_edges[first_droop] - clear_next_edge;
+        if (offset != planned) begin
+          $display("INFO set-wins droop planned at offset %0d ended at offset %0d", planned,
+                   offset);
+        end
+        if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET) begin
+          kept[phase][offset - FIRST_OFFSET]  = rdata[1];
+          swept[phase][offset - FIRST_OFFSET] = 1'b1;
+        end
+
+        // What the document fixes for this offset
+        if (offset < 0) begin
+          sticky_is(rdata, 1'b0, $sformatf("droop cycle ending before W (offset %0d)", offset));
+        end
+        if (offset == K_OFFSET - 1) begin
+          sticky_is(rdata, 1'b0, "droop cycle ending at the second clk edge after W, before K");
+        end
+        if (offset == K_OFFSET) begin
+          sticky_is(rdata, 1'b1, "droop in cycle K, ending at the third clk edge after W");
+        end
+        if (offset >= CLEAR_REACH) begin
+          sticky_is(rdata, 1'b1, $sformatf("droop cycle at or after W+4 clk (offset %0d)",
+                                           offset));
+        end
+        foreach (read_values[r]) begin
+          if (!read_taken[r]) begin
+            continue;
+          end
+          if ((r <= 3 && read_values[r] !== 1'b0) ||
+              (r == 4 && read_values[r] !== 1'b0 && read_values[r] !== rdata[1]) ||
+              (r >= 7 && read_values[r] !== rdata[1])) begin
+            fail($sformatf("offset %0d: STICKY read %b at W+%0d, settled value %b", offset,
+                           read_values[r], r, rdata[1]));
+          end
+        end
+        $display("INFO set-wins offset %2d: STICKY at W+%0d, +%0d, +%0d, +%0d reads %b %b %b %b, settled %b",
+                 offset, 1 + phase, 3 + phase, 5 + phase, 7 + phase, read_values[1 + phase],
+                 read_values[3 + phase], read_values[5 + phase], read_values[7 + phase], rdata[1]);
+      end
+    end
+
+    // Both cycles around K must have been swept in both phases
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = K_OFFSET - 1; offset <= K_OFFSET; offset++) begin
+        if (!swept[phase][offset - FIRST_OFFSET]) begin
+          fail($sformatf("no droop cycle landed at offset %0d in read phase %0d", offset, phase));
+        end
+      end
+    end
+
+    // Kept or cleared must switch exactly once as the offset grows
+    switches   = 0;
+    first_kept = LAST_OFFSET + 1;
+    previous   = 1'b0;
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+      logic result;
+      if (!swept[0][offset - FIRST_OFFSET]) begin
+        continue;
+      end
+      result = kept[0][offset - FIRST_OFFSET];
+      if (swept[1][offset - FIRST_OFFSET] && kept[1][offset - FIRST_OFFSET] !== result) begin
+        fail($sformatf("offset %0d kept %b with one read phase and %b with the other", offset,
+                       result, kept[1][offset - FIRST_OFFSET]));
+      end
+      if (result !== previous) begin
+        switches++;
+        if (result === 1'b1 && first_kept > LAST_OFFSET) begin
+          first_kept = offset;
+        end
+      end
+      previous = result;
+    end
+    $display("FIGURE sticky_first_kept_offset %0d", first_kept);
+    if (switches != 1) begin
+      fail($sformatf("STICKY switched %0d times between cleared and kept across the sweep",
+                     switches));
+    end
+    if (first_kept < 0 || first_kept > CLEAR_REACH) begin
+      fail($sformatf("first kept offset %0d outside 0 to %0d", first_kept, CLEAR_REACH));
+    end
+    report_sticky_reads();
+  endtask
+
+  // Two clearing writes, the second at once or a few APB cycles later, with
+  // droops before, between and after them
+  task automatic test_sticky_clear_pairs();
+    int          gaps [4] = '{2, 4, 6, 10};
+    logic [31:0] rdata;
+    foreach (gaps[g]) begin
+      for (int after = 0; after < 2; after++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          logic read_values [16];
+          bit   read_taken [16];
+          int   first_write;
+          int   second_write;
+          foreach (read_taken[r]) begin
+            read_taken[r]  = 1'b0;
+            read_values[r] = 1'b0;
+          end
+
+          // Before
+          droop_pulse(edge_count + 4);
+          apb_cycles(5);
+          droop_read(rdata);
+          sticky_is(rdata, 1'b1, "droop ahead of the clears");
+
+          fork
+            begin
+              droop_write(clear_value());
+              first_write = apb_write_edge;
+              for (int r = 0; r < (gaps[g] - 2) / 2; r++) begin
+                droop_read(rdata, 1'b1);
+                if (apb_setup_edge - first_write >= 5) begin
+                  sticky_is(rdata, 1'b1, "droop between the clears, before the second");
+                end
+              end
+              droop_write(clear_value(), 1'b1);
+              second_write = apb_write_edge;
+              if (second_write - first_write != gaps[g]) begin
+                fail($sformatf("second clear %0d APB edges after the first, planned %0d",
+                               second_write - first_write, gaps[g]));
+              end
+              for (int r = 0; r < 5; r++) begin
+                droop_read(rdata, phase == 0 || r > 0);
+                read_values[apb_setup_edge - second_write] = rdata[1];
+                read_taken[apb_setup_edge - second_write]  = 1'b1;
+              end
+            end
+            begin
+              real first_time;
+              real second_time;
+              @(negedge apb_clk);
+              first_time  = $realtime + 3.0 * APB_HALF_PERIOD;
+              second_time = first_time + gaps[g] * APB_PERIOD;
+
+              // Between the first clear's effect and the second write
+              droop_pulse(edge_after(first_time + CLEAR_REACH * period_ns) + 2);
+
+              // After the second clear's effect, held or not
+              if (after == 1) begin
+                droop_pulse(edge_after(second_time + 2.0 * APB_PERIOD +
+                                       CLEAR_REACH * period_ns) + 1);
+              end
+            end
+          join
+          apb_cycles(4);
+          droop_read(rdata);
+          sticky_is(rdata, after[0], $sformatf("clears %0d edges apart", gaps[g]));
+          foreach (read_values[r]) begin
+            if (!read_taken[r]) begin
+              continue;
+            end
+            if ((r <= 3 && read_values[r] !== 1'b0) ||
+                (r >= 4 && r <= 6 && read_values[r] !== 1'b0 && read_values[r] !== after[0]) ||
+                (r >= 7 && read_values[r] !== after[0])) begin
+              fail($sformatf("clears %0d edges apart: STICKY read %b at W2+%0d, settled %0d",
+                             gaps[g], read_values[r], r, after));
+            end
+          end
+        end
+      end
+    end
+    report_sticky_reads();
+  endtask
+
+  // Writes that do not clear, and FLAG under writes
+  task automatic test_sticky_writes();
+    logic [31:0] quiet [5];
+    logic [31:0] rdata;
+    quiet = '{32'h0000_0000, 32'h0000_0001, 32'hffff_fffd, 32'h5555_5555,
+              32'(random.word()) & 32'hffff_fffd};
+
+    // STICKY at 1, then at 0, under writes with bit 1 at 0
+    for (int level = 1; level >= 0; level--) begin
+      if (level == 1) begin
+        droop_pulse(edge_count + 4);
+      end else begin
+        droop_write(clear_value());
+      end
+      apb_cycles(5);
+      foreach (quiet[v]) begin
+        apb_write(12'h004 + 12'(v % 4), quiet[v]);
+        droop_read(rdata, 1'b1);
+        sticky_is(rdata, level[0], $sformatf("after a write of 0x%08h", quiet[v]));
+        droop_read(rdata, 1'b1);
+        sticky_is(rdata, level[0], $sformatf("after a write of 0x%08h", quiet[v]));
+      end
+    end
+
+    // FLAG steady at each level through writes with bit 0 at 1
+    for (int level = 1; level >= 0; level--) begin
+      @(negedge clk);
+      sensor_stimulus_pkg::droop_level = level[0];
+      apb_cycles(6);
+      droop_expect(level[0]);
+      droop_write(32'h0000_0001);
+      droop_read(rdata, 1'b1);
+      if (rdata[0] !== level[0]) begin
+        fail($sformatf("FLAG read %b after a write of 1, droop steady at %0d", rdata[0], level));
+      end
+      droop_write(32'hffff_ffff);
+      for (int r = 0; r < 4; r++) begin
+        droop_read(rdata, 1'b1);
+        if (rdata[0] !== level[0]) begin
+          fail($sformatf("FLAG read %b after a write of 0xffffffff, droop steady at %0d",
+                         rdata[0], level));
+        end
+        if (r < 2) begin
+          sticky_is(rdata, 1'b0, "clear window with the droop held");
+        end else begin
+          sticky_is(rdata, level[0], "after the clear with the droop held");
+        end
+      end
+      apb_cycles(2);
+    end
+    sensor_stimulus_pkg::droop_level = 1'b0;
+    report_sticky_reads();
+  endtask
+
+  // Main reset alone in a running stream, with a clear in flight
+  task automatic test_sticky_main_reset();
+    int          lengths [2] = '{1, 6};
+    logic [31:0] rdata;
+    bit          traffic_done;
+    init_registers();
+    traffic_done = 1'b0;
+    fork
+      store_traffic(traffic_done, 48'h0b00_0000);
+      begin
+        foreach (lengths[l]) begin
+          for (int late = 0; late < 2; late++) begin
+            droop_pulse(edge_count + 4);
+            apb_cycles(5);
+            droop_read(rdata);
+            sticky_is(rdata, 1'b1, "droop ahead of the clear");
+
+            // rst_n low from the second clk edge after W
+            fork
+              begin
+                droop_write(clear_value());
+                for (int r = 0; r < 4; r++) begin
+                  droop_read(rdata, 1'b1);
+                end
+              end
+              begin
+                int first;
+                @(negedge apb_clk);
+                first       = edge_after($realtime + 3.0 * APB_HALF_PERIOD);
+                reset_first = first + 1;
+                reset_last  = reset_first + lengths[l] - 1;
+                if (late == 1) begin
+                  droop_pulse(first + ((lengths[l] == 1) ? 6 : 5));
+                end
+              end
+            join
+            $display("INFO main reset of %0d edges at edges %0d to %0d, clear at APB edge %0d",
+                     lengths[l], reset_first, reset_last, apb_write_edge);
+            apb_cycles(4);
+            droop_read(rdata);
+            sticky_is(rdata, late[0], $sformatf("clear in flight over a %0d-edge main reset",
+                                                lengths[l]));
+            wait_edge(reset_last + RESET_EDGES);
+            init_registers();
+          end
+        end
+
+        // STICKY through a reset with no clear
+        droop_pulse(edge_count + 4);
+        apb_cycles(5);
+        schedule_reset(3, 3);
+        droop_read(rdata);
+        sticky_is(rdata, 1'b1, "read during a main reset");
+        wait_edge(reset_last + RESET_EDGES);
+        droop_read(rdata);
+        sticky_is(rdata, 1'b1, "read after a main reset");
+        init_registers();
+
+        // Droop inside a long reset
+        droop_write(clear_value());
+        apb_cycles(4);
+        droop_read(rdata);
+        sticky_is(rdata, 1'b0, "clear ahead of the long reset");
+        reset_first = edge_count + 3;
+        reset_last  = reset_first + 19;
+        droop_pulse(reset_first + 10);
+        wait_edge(reset_last);
+        apb_cycles(5);
+        droop_read(rdata);
+        sticky_is(rdata, 1'b1, "droop during a main reset");
+        wait_edge(reset_last + RESET_EDGES);
+        init_registers();
+        traffic_done = 1'b1;
+      end
+    join
+    report_sticky_reads();
+  endtask
+
+  // APB reset alone in a running stream, with a clear in flight. Reads start
+  // at L+1 or L+2. After the reset come no droop, one in the cycles that
+  // the reset's clear may still cover, or one that it must leave.
+  task automatic test_sticky_apb_reset();
+    int          lengths [2] = '{1, 4};
+    logic [31:0] rdata;
+    bit          traffic_done;
+    init_registers();
+    traffic_done = 1'b0;
+    fork
+      store_traffic(traffic_done, 48'h0c00_0000);
+      begin
+        foreach (lengths[l]) begin
+          for (int after = 0; after < 3; after++) begin
+            for (int phase = 0; phase < 2; phase++) begin
+              droop_pulse(edge_count + 4);
+              apb_cycles(5);
+              droop_read(rdata);
+              sticky_is(rdata, 1'b1, "droop ahead of the clear");
+
+              // apb_rst_n low from W+1
+              fork
+                begin
+                  droop_write(clear_value());
+                  apb_wait_edge(apb_reset_last - 1 + phase);
+                  for (int r = 0; r < 5; r++) begin
+                    droop_read(rdata, r > 0);
+                    if (apb_setup_edge - apb_reset_last <= 2) begin
+                      sticky_is(rdata, 1'b0, "read at L+1 or L+2");
+                    end
+                  end
+                end
+                begin
+                  real reset_end;
+                  @(negedge apb_clk);
+                  apb_reset_first = apb_edge + 3;
+                  apb_reset_last  = apb_reset_first + lengths[l] - 1;
+                  reset_end       = $realtime +
+                                    (2 * (apb_reset_last - apb_edge) + 1) * APB_HALF_PERIOD;
+
+                  // In the reset, then after it
+                  droop_pulse(edge_after(reset_end - APB_PERIOD - 3.0));
+                  if (after == 1) begin
+                    droop_pulse(edge_after(reset_end + 1.0));
+                  end else if (after == 2) begin
+                    droop_pulse(edge_after(reset_end + CLEAR_REACH * period_ns));
+                  end
+                end
+              join
+              apb_cycles(4);
+              droop_read(rdata);
+              if (after != 1) begin
+                sticky_is(rdata, after == 2, $sformatf("APB reset of %0d edges", lengths[l]));
+              end
+              $display("INFO APB reset of %0d edges at APB edges %0d to %0d, droop after %0d: settled %b",
+                       lengths[l], apb_reset_first, apb_reset_last, after, rdata[1]);
+            end
+          end
+        end
+
+        // Reset with STICKY set and no clear
+        droop_pulse(edge_count + 4);
+        apb_cycles(5);
+        apb_reset_first = apb_edge + 2;
+        apb_reset_last  = apb_reset_first;
+        apb_wait_edge(apb_reset_last - 1);
+        for (int r = 0; r < 4; r++) begin
+          droop_read(rdata, r > 0);
+          sticky_is(rdata, 1'b0, "after an APB reset with no clear");
+        end
+        traffic_done = 1'b1;
+      end
+    join
+    report_sticky_reads();
+  endtask
+
+  // DROOP access in the first cycle after each kind of reset
+  task automatic test_sticky_first_access();
+    int          lengths [2] = '{1, 3};
+    logic [31:0] rdata;
+
+    // APB reset, droop held at each level, read or clear with S at L+1 or L+2
+    foreach (lengths[l]) begin
+      for (int level = 0; level < 2; level++) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          @(negedge clk);
+          sensor_stimulus_pkg::droop_level = level[0];
+          apb_cycles(6);
+          apb_reset_first = apb_edge + 2;
+          apb_reset_last  = apb_reset_first + lengths[l] - 1;
+          apb_wait_edge(apb_reset_last - 1 + (kind == 1));
+          if (kind == 2) begin
+            droop_write(clear_value());
+            if (apb_write_edge != apb_reset_last + 2) begin
+              fail("clearing write after the APB reset did not complete at L+2");
+            end
+          end else begin
+            droop_read(rdata);
+            sticky_is(rdata, 1'b0, $sformatf("first read after an APB reset of %0d edges",
+                                             lengths[l]));
+          end
+          for (int r = 0; r < 5; r++) begin
+            droop_read(rdata, 1'b1);
+          end
+          apb_cycles(2);
+          droop_read(rdata);
+          sticky_is(rdata, level[0], "settled after the APB reset");
+        end
+      end
+    end
+    sensor_stimulus_pkg::droop_level = 1'b0;
+    apb_cycles(6);
+
+    // Main reset that ends just before an APB setup phase starts
+    foreach (lengths[l]) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        real setup_start;
+        droop_pulse(edge_count + 4);
+        apb_cycles(5);
+        @(negedge apb_clk);
+        setup_start = $realtime + APB_PERIOD;
+        reset_last  = edge_after(setup_start) - 1;
+        reset_first = reset_last - lengths[l] + 1;
+        if (kind == 0) begin
+          droop_read(rdata);
+          sticky_is(rdata, 1'b1, "first read after a main reset");
+          if (rdata[0] !== 1'b0) begin
+            fail("FLAG read 1 after a main reset with no droop");
+          end
+        end else begin
+          droop_write(clear_value());
+          for (int r = 0; r < 4; r++) begin
+            droop_read(rdata, 1'b1);
+          end
+          sticky_is(rdata, 1'b0, "clear in the first cycle after a main reset");
+        end
+        $display("INFO main reset edges %0d to %0d, last at %0.1f ns, setup phase from %0.1f ns",
+                 reset_first, reset_last, reset_last * period_ns - period_ns / 2.0, setup_start);
+        wait_edge(reset_last + RESET_EDGES);
+      end
+    end
+    report_sticky_reads();
+  endtask
+
+  // APB reset alone with one droop cycle swept over the end of the held
+  // window. Offset k is the droop cycle that ends k clk edges after the
+  // first edge that follows L+1. Reads start at L+1 or L+2, alternating with
+  // the offset. A read sequence sees only every other edge, so offsets within
+  // CLEAR_REACH of L+1 are run once in each phase.
+  task automatic test_sticky_reset_sweep();
+    localparam int FIRST_OFFSET = -25;
+    localparam int LAST_OFFSET  = 10;
+    int          lengths [2] = '{1, 4};
+    logic [31:0] rdata;
+    foreach (lengths[l]) begin
+      int    last_cleared;
+      int    first_kept;
+      string free_values;
+      last_cleared = FIRST_OFFSET - 1;
+      first_kept   = LAST_OFFSET + 1;
+      free_values  = "";
+      for (int trial = 0; trial < 2 * (LAST_OFFSET - FIRST_OFFSET + 1); trial++) begin
+        int    offset;
+        int    phase;
+        int    lead;
+        int    first_droop;
+        int    release_edge;
+        real   first_low_time;
+        real   release_time;
+        real   droop_end;
+        int    read_edges [$];
+        real   read_times [$];
+        logic  read_values [$];
+        bit    cleared;
+        bit    kept;
+        bit    kept_checked;
+        string kind;
+        offset = FIRST_OFFSET + trial / 2;
+        phase  = (trial / 2 + trial % 2 + l) % 2;
+        if (trial % 2 == 1 && (offset < -CLEAR_REACH || offset > CLEAR_REACH)) begin
+          continue;
+        end
+
+        // Clear, then plan the reset so that the earliest droop comes after W+5
+        droop_write(clear_value());
+        lead            = 5 + int'($ceil((-FIRST_OFFSET + 1) * period_ns / APB_PERIOD));
+        apb_reset_last  = apb_write_edge + lead - 1;
+        apb_reset_first = apb_reset_last - lengths[l] + 1;
+        first_low_time  = $realtime + (2 * (apb_reset_first - apb_edge) - 1) * APB_HALF_PERIOD;
+        release_time    = $realtime + (2 * (apb_reset_last + 1 - apb_edge) - 1) * APB_HALF_PERIOD;
+        release_edge    = edge_after(release_time);
+        first_droop     = droop_ends.size();
+
+        fork
+          droop_pulse(release_edge + offset);
+          begin
+            apb_wait_edge(apb_reset_last - 1 + phase);
+            for (int r = 0; r < 5 - phase; r++) begin
+              droop_read(rdata, r > 0);
+              read_edges.push_back(apb_setup_edge - apb_reset_last);
+              read_times.push_back(apb_setup_time);
+              read_values.push_back(rdata[1]);
+            end
+          end
+        join
+
+        if (droop_ends.size() - first_droop != 1) begin
+          fail($sformatf("reset sweep offset %0d: %0d droop cycles, planned 1", offset,
+                         droop_ends.size() - first_droop));
+          continue;
+        end
+        if (droop_edges[first_droop] - release_edge != offset) begin
+          $display("INFO reset sweep: droop cycle at offset %0d, planned %0d",
+                   droop_edges[first_droop] - release_edge, offset);
+        end
+
+        // Held side up to edge L+1, kept side past the hold bound
+        droop_end = droop_ends[first_droop];
+        cleared   = droop_end <= release_time;
+        kept      = droop_end > release_time + CLEAR_REACH * period_ns;
+        if (cleared) begin
+          kind = (droop_end - period_ns >= first_low_time + CLEAR_REACH * period_ns) ?
+                 "inside the hold" : "ahead of the hold";
+          last_cleared = offset;
+        end else if (kept) begin
+          kind = "after the hold bound";
+          if (offset < first_kept) begin
+            first_kept = offset;
+          end
+        end else begin
+          kind        = "at the hold bound";
+          free_values = {free_values, $sformatf(" %0d/L+%0d:%b", offset, read_edges[0],
+                                                read_values[$])};
+        end
+
+        kept_checked = 1'b0;
+        foreach (read_values[r]) begin
+          string what;
+          what = $sformatf("APB reset of %0d edges, droop cycle %s ending %0.1f ns from L+1",
+                           lengths[l], kind, droop_end - release_time);
+          if (read_edges[r] <= 2 && read_values[r] !== 1'b0) begin
+            fail($sformatf("%s: STICKY read %b at L+%0d", what, read_values[r], read_edges[r]));
+          end else if (cleared && read_values[r] !== 1'b0) begin
+            fail($sformatf("%s: STICKY read %b at L+%0d, droop not cleared", what,
+                           read_values[r], read_edges[r]));
+          end else if (kept && read_times[r] - droop_end >= SET_WINDOW_NS) begin
+            kept_checked = 1'b1;
+            if (read_values[r] !== 1'b1) begin
+              fail($sformatf("%s: STICKY read %b at L+%0d, droop lost", what, read_values[r],
+                             read_edges[r]));
+            end
+          end
+        end
+        if (kept && !kept_checked) begin
+          fail($sformatf("reset sweep offset %0d: no read 4 APB cycles after the droop", offset));
+        end
+      end
+      $display("INFO APB reset of %0d edges: cleared to offset %0d, kept from offset %0d, at the bound%s",
+               lengths[l], last_cleared, first_kept, free_values);
+    end
+    report_sticky_reads();
+  endtask
+
+  // Four clearing writes back to back at W1, W1+2, W1+4 and W1+6, so each of
+  // the last three can be held. Droops are placed before, between and after
+  // the writes, and each plan is read from S = W4+1 and from S = W4+2.
+  task automatic test_sticky_clear_four();
+    string       places [8] = '{"before W1", "W1 to W2", "W2 to W3", "over W3", "W3 to W4",
+                                "just before W4", "after the last clear", "late after it"};
+    int          plans [12] = '{'h00, 'h01, 'h02, 'h04, 'h08, 'h10, 'h20, 'h40, 'h80,
+                                'h27, 'h61, 'h96};
+    logic [31:0] rdata;
+    foreach (plans[p]) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        int    writes [4];
+        real   write_times [4];
+        int    first_droop;
+        int    planned;
+        int    read_edges [$];
+        real   read_times [$];
+        logic  read_values [$];
+        real   kept_after;
+        real   last_end;
+        bit    all_cleared;
+        bit    any_kept;
+        string where;
+
+        first_droop = droop_ends.size();
+        fork
+          begin
+            @(negedge apb_clk);
+            apb_cycles(2);
+            for (int w = 0; w < 4; w++) begin
+              droop_write(clear_value(), w > 0);
+              writes[w] = apb_write_edge;
+            end
+            for (int r = 0; r < 5; r++) begin
+              droop_read(rdata, phase == 0 || r > 0);
+              read_edges.push_back(apb_setup_edge - writes[3]);
+              read_times.push_back(apb_setup_time);
+              read_values.push_back(rdata[1]);
+            end
+          end
+          begin
+            @(negedge apb_clk);
+            write_times[0] = $realtime + 9.0 * APB_HALF_PERIOD;
+            for (int w = 1; w < 4; w++) begin
+              write_times[w] = write_times[0] + w * 2.0 * APB_PERIOD;
+            end
+            kept_after = write_times[3] + 2.0 * APB_PERIOD + CLEAR_REACH * period_ns;
+            if (plans[p][0]) droop_pulse(edge_after(write_times[0] - 2.0 * APB_PERIOD));
+            if (plans[p][1]) droop_pulse(edge_after(write_times[0] + APB_PERIOD));
+            if (plans[p][2]) droop_pulse(edge_after(write_times[1] + APB_PERIOD));
+            if (plans[p][3]) droop_pulse(edge_after(write_times[2]));
+            if (plans[p][4]) droop_pulse(edge_after(write_times[2] + APB_PERIOD));
+            if (plans[p][5]) droop_pulse(edge_after(write_times[3]) - 1);
+            if (plans[p][6]) droop_pulse(edge_after(kept_after));
+            if (plans[p][7]) droop_pulse(edge_after(write_times[3] + SET_WINDOW_NS));
+          end
+        join
+
+        // Plan as run
+        where   = "";
+        planned = 0;
+        foreach (places[b]) begin
+          if (plans[p][b]) begin
+            where = {where, (planned > 0) ? ", " : "", places[b]};
+            planned++;
+          end
+        end
+        if (where == "") begin
+          where = "no droop";
+        end
+        for (int w = 1; w < 4; w++) begin
+          if (writes[w] - writes[0] != 2 * w) begin
+            fail($sformatf("four clears: write %0d at W1+%0d, planned W1+%0d", w + 1,
+                           writes[w] - writes[0], 2 * w));
+          end
+        end
+        if (droop_ends.size() - first_droop != planned) begin
+          fail($sformatf("four clears, %s: %0d droop cycles, planned %0d", where,
+                         droop_ends.size() - first_droop, planned));
+        end
+
+        // Settled value by the latest cycle in which the held clear of W4 can take effect
+        all_cleared = 1'b1;
+        any_kept    = 1'b0;
+        last_end    = 0.0;
+        for (int d = first_droop; d < droop_ends.size(); d++) begin
+          all_cleared &= droop_ends[d] <= write_times[3];
+          any_kept    |= droop_ends[d] > kept_after;
+          last_end     = droop_ends[d];
+        end
+        if (!all_cleared && !any_kept) begin
+          fail($sformatf("four clears, %s: droop cycle between W4 and the clear bound", where));
+        end
+
+        foreach (read_values[r]) begin
+          bit in_window;
+          in_window = 1'b0;
+          foreach (writes[w]) begin
+            in_window |= read_edges[r] + writes[3] - writes[w] inside {[1:3]};
+          end
+          if (in_window && read_values[r] !== 1'b0) begin
+            fail($sformatf("four clears, %s: STICKY read %b at W4+%0d, in a clear window",
+                           where, read_values[r], read_edges[r]));
+          end else if (all_cleared && read_values[r] !== 1'b0) begin
+            fail($sformatf("four clears, %s: STICKY read %b at W4+%0d, droop not cleared by W4",
+                           where, read_values[r], read_edges[r]));
+          end else if (any_kept && read_edges[r] >= 7 && read_times[r] - last_end >= SET_WINDOW_NS &&
+                       read_values[r] !== 1'b1) begin
+            fail($sformatf("four clears, %s: STICKY read %b at W4+%0d, droop after the clear lost",
+                           where, read_values[r], read_edges[r]));
+          end
+        end
+        $display("INFO four clears at APB edges %0d to %0d, %s, read from W4+%0d: settled %b",
+                 writes[0], writes[3], where, read_edges[0], read_values[$]);
+      end
+    end
+    report_sticky_reads();
+  endtask
+
+  // ==========================================================================
+  // Droop run for sign-off
+  // ==========================================================================
+
+  // Quiet point between chained tests: block idle, both resets over, no
+  // droop, and STICKY cleared with every set and clear window closed. The
+  // waits of 8 APB cycles cover the held clear bound (W+7) and the set
+  // window, and keep the clear from being taken as held behind an earlier one.
+  task automatic sticky_clean_start(string name);
+    logic [31:0] rdata;
+    sensor_stimulus_pkg::droop_level = 1'b0;
+    wait_idle();
+    wait_edge(reset_last + RESET_EDGES);
+    while (apb_edge <= apb_reset_last + 2) begin
+      @(negedge apb_clk);
+    end
+    cycles(4);
+    if (throttle !== 1'b0) begin
+      fail($sformatf("throttle %b at the start of %s", throttle, name));
+    end
+    apb_cycles(8);
+    droop_write(clear_value());
+    apb_cycles(8);
+    droop_read(rdata);
+    sticky_is(rdata, 1'b0, $sformatf("clean start of %s", name));
+    sticky_reads  = 0;
+    sticky_either = '{0, 0};
+    $display("INFO %s starts at clk edge %0d, APB edge %0d", name, edge_count, apb_edge);
+  endtask
+
+  task automatic test_droop_sticky();
+    test_droop();
+    sticky_clean_start("sticky_pulses");
+    test_sticky_pulses();
+    sticky_clean_start("sticky_set_wins");
+    test_sticky_set_wins();
+    sticky_clean_start("sticky_clear_pairs");
+    test_sticky_clear_pairs();
+    sticky_clean_start("sticky_writes");
+    test_sticky_writes();
+    sticky_clean_start("sticky_main_reset");
+    test_sticky_main_reset();
+    sticky_clean_start("sticky_apb_reset");
+    test_sticky_apb_reset();
+    sticky_clean_start("sticky_first_access");
+    test_sticky_first_access();
+    sticky_clean_start("sticky_reset_sweep");
+    test_sticky_reset_sweep();
+    sticky_clean_start("sticky_clear_four");
+    test_sticky_clear_four();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   initial begin
@@ -1761,6 +2883,16 @@
       "apb_reset":     test_apb_reset();
       "random":        test_random();
       "field_streams": test_field_streams();
+      "sticky_pulses":       test_sticky_pulses();
+      "sticky_set_wins":     test_sticky_set_wins();
+      "sticky_clear_pairs":  test_sticky_clear_pairs();
+      "sticky_writes":       test_sticky_writes();
+      "sticky_main_reset":   test_sticky_main_reset();
+      "sticky_apb_reset":    test_sticky_apb_reset();
+      "sticky_first_access": test_sticky_first_access();
+      "sticky_reset_sweep":  test_sticky_reset_sweep();
+      "sticky_clear_four":   test_sticky_clear_four();
+      "droop_sticky":        test_droop_sticky();
       default:         fail($sformatf("unknown test '%s'", test_name));
     endcase
 
