diff -ruN a/rtl/top/vsu_apb_regs.sv b/rtl/top/vsu_apb_regs.sv
--- a/rtl/top/vsu_apb_regs.sv
+++ b/rtl/top/vsu_apb_regs.sv
@@ -24,7 +24,11 @@
   output logic        ctrl_request,
   input  logic        ctrl_ack,
   input  logic        ctrl_stale,
-  output logic        apb_in_reset
+  output logic        apb_in_reset,
+
+  input  logic        droop_sticky,
+  output logic        clear_request,
+  input  logic        clear_ack
 );
 
   localparam logic [9:0] TEMP_WORD  = 10'd0;
@@ -39,6 +43,8 @@
   logic droop_sync;
   logic ctrl_ack_sync;
   logic ctrl_stale_sync;
+  logic sticky_sync;
+  logic clear_ack_sync;
 
   vsu_sync u_temp_request_sync (
     .clk      (apb_clk),
@@ -64,6 +70,18 @@
     .sync_out (ctrl_stale_sync)
   );
 
+  vsu_sync u_sticky_sync (
+    .clk      (apb_clk),
+    .async_in (droop_sticky),
+    .sync_out (sticky_sync)
+  );
+
+  vsu_sync u_clear_ack_sync (
+    .clk      (apb_clk),
+    .async_in (clear_ack),
+    .sync_out (clear_ack_sync)
+  );
+
   // Reset state for the main side
   always_ff @(posedge apb_clk) begin
     apb_in_reset <= !apb_rst_n;
@@ -76,11 +94,14 @@
   logic       setup;
   logic       mapped;
   logic       ctrl_write;
+  logic       droop_clear;
 
   assign word       = apb_paddr[11:2];
   assign setup      = apb_psel && !apb_penable;
   assign mapped     = (word == TEMP_WORD) || (word == DROOP_WORD) || (word == CTRL_WORD);
   assign ctrl_write = apb_psel && apb_penable && apb_pready && apb_pwrite && (word == CTRL_WORD);
+  assign droop_clear = apb_psel && apb_penable && apb_pready && apb_pwrite && (word == DROOP_WORD) &&
+                       apb_pwdata[1];
 
   // ==========================================================================
   // TEMP
@@ -143,6 +164,49 @@
   end
 
   // ==========================================================================
+  // DROOP.STICKY clear
+  // ==========================================================================
+  logic       clear_busy;
+  logic       clear_wanted;
+  logic       clear_again;
+  logic [1:0] clear_settle;
+  logic       sticky_hidden;
+
+  // A clear written while another is in flight is held and sent when the
+  // acknowledge returns, since a second toggle in flight could cancel the
+  // first.
+  assign clear_busy   = (clear_request != clear_ack_sync);
+  assign clear_wanted = droop_clear || clear_again;
+
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n) begin
+      clear_request <= 1'b0;
+      clear_again   <= 1'b0;
+    end else begin
+      if (clear_wanted && !clear_busy) begin
+        clear_request <= !clear_request;
+      end
+      clear_again <= clear_wanted && clear_busy;
+    end
+  end
+
+  // STICKY reads 0 while a clear is in flight or held and for one cycle
+  // after its acknowledge, which can resolve a cycle ahead of the sticky
+  // bit's own synchronizer. After an APB reset it reads 0 for two cycles,
+  // until the synchronized copy shows the reset's clear.
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n) begin
+      clear_settle <= 2'd2;
+    end else if (clear_busy || clear_again) begin
+      clear_settle <= 2'd1;
+    end else if (clear_settle != 2'd0) begin
+      clear_settle <= clear_settle - 2'd1;
+    end
+  end
+
+  assign sticky_hidden = clear_busy || clear_again || (clear_settle != 2'd0);
+
+  // ==========================================================================
   // Read data and response
   // ==========================================================================
   logic        read_high;
@@ -158,7 +222,7 @@
       end
       DROOP_WORD: begin
         read_high = 1'b0;
-        read_low  = {9'd0, droop_sync};
+        read_low  = {8'd0, sticky_sync && !sticky_hidden, droop_sync};
       end
       CTRL_WORD: begin
         read_high = 1'b0;
diff -ruN a/rtl/top/vsu_sensor_if.sv b/rtl/top/vsu_sensor_if.sv
--- a/rtl/top/vsu_sensor_if.sv
+++ b/rtl/top/vsu_sensor_if.sv
@@ -18,7 +18,11 @@
   input  logic       ctrl_request,
   output logic       ctrl_ack,
   output logic       ctrl_stale,
-  input  logic       apb_in_reset
+  input  logic       apb_in_reset,
+
+  output logic       droop_sticky,
+  input  logic       clear_request,
+  output logic       clear_ack
 );
 
   // ==========================================================================
@@ -81,6 +85,28 @@
   end
 
   // ==========================================================================
+  // Sticky droop bit
+  // ==========================================================================
+  logic clear_request_sync;
+  logic clear_take;
+
+  vsu_sync u_clear_request_sync (
+    .clk      (clk),
+    .async_in (clear_request),
+    .sync_out (clear_request_sync)
+  );
+
+  assign clear_take = (clear_request_sync != clear_ack);
+
+  // Neither register has a main reset, so a main reset alone keeps STICKY
+  // and a clear in flight. A droop wins over a clear, but the APB reset
+  // wins over both, so no droop during it can reach the APB side.
+  always_ff @(posedge clk) begin
+    clear_ack    <= clear_request_sync;
+    droop_sticky <= !apb_reset_sync && (throttle || (droop_sticky && !clear_take));
+  end
+
+  // ==========================================================================
   // Sensor control from the APB domain
   // ==========================================================================
   logic ctrl_request_sync;
diff -ruN a/rtl/top/vsu_top.sv b/rtl/top/vsu_top.sv
--- a/rtl/top/vsu_top.sv
+++ b/rtl/top/vsu_top.sv
@@ -377,6 +377,9 @@
   logic       ctrl_ack;
   logic       ctrl_stale;
   logic       apb_in_reset;
+  logic       droop_sticky;
+  logic       clear_request;
+  logic       clear_ack;
 
   droop_temp_sensor u_sensor (
     .clk       (clk),
@@ -401,7 +404,10 @@
     .ctrl_request     (ctrl_request),
     .ctrl_ack         (ctrl_ack),
     .ctrl_stale       (ctrl_stale),
-    .apb_in_reset     (apb_in_reset)
+    .apb_in_reset     (apb_in_reset),
+    .droop_sticky     (droop_sticky),
+    .clear_request    (clear_request),
+    .clear_ack        (clear_ack)
   );
 
   // ==========================================================================
@@ -426,7 +432,10 @@
     .ctrl_request (ctrl_request),
     .ctrl_ack     (ctrl_ack),
     .ctrl_stale   (ctrl_stale),
-    .apb_in_reset (apb_in_reset)
+    .apb_in_reset (apb_in_reset),
+    .droop_sticky (droop_sticky),
+    .clear_request (clear_request),
+    .clear_ack    (clear_ack)
   );
 
 endmodule
