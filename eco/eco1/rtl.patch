diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-21 01:35:43.747281770 +0000
+++ b/rtl/files.f	2026-12-21 01:35:43.993994877 +0000
@@ -17,6 +17,7 @@
 rtl/tru_coarser.sv
 rtl/tru_config.sv
 rtl/tru_counters.sv
+rtl/tru_fault_status.sv
 rtl/tru_drain.sv
 rtl/tru_fill_buffer.sv
 rtl/tru_miss_queue.sv
diff -ruN a/rtl/tru.sv b/rtl/tru.sv
--- a/rtl/tru.sv	2026-12-21 01:35:43.747374500 +0000
+++ b/rtl/tru.sv	2026-12-21 01:35:47.618404139 +0000
@@ -128,6 +128,12 @@
   logic [2:0]                 count_replays;
   logic                       count_fill;
 
+  lane_result_t [LANES-1:0]   result_lanes;
+  logic                       result_fault;
+  logic                       fault_seen;
+  logic                       clear_fault_request;
+  logic                       clear_fault_acknowledge;
+
   // ---------------------------------------------------------------------------
   // Accept
   // ---------------------------------------------------------------------------
@@ -376,7 +382,35 @@
     .count_misses        (count_misses),
     .count_reissues      (count_reissues),
     .count_replays       (count_replays),
-    .count_fill          (count_fill)
+    .count_fill              (count_fill),
+    .fault_seen              (fault_seen),
+    .clear_fault_request     (clear_fault_request),
+    .clear_fault_acknowledge (clear_fault_acknowledge)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Tail fault flag
+  // ---------------------------------------------------------------------------
+
+  assign result_lanes = res_quad;
+
+  always_comb begin
+    result_fault = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (result_lanes[lane].status == STATUS_FAULT) begin
+        result_fault = 1'b1;
+      end
+    end
+    result_fault = result_fault && res_valid && res_ready;
+  end
+
+  tru_fault_status u_fault_status (
+    .clk               (clk),
+    .rst_n             (core_rst_n),
+    .result_fault      (result_fault),
+    .clear_request     (clear_fault_request),
+    .clear_acknowledge (clear_fault_acknowledge),
+    .fault_seen        (fault_seen)
   );
 
 endmodule
diff -ruN a/rtl/tru_fault_status.sv b/rtl/tru_fault_status.sv
--- a/rtl/tru_fault_status.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tru_fault_status.sv	2026-12-21 01:35:43.758104053 +0000
@@ -0,0 +1,47 @@
+// =============================================================================
+// tru_fault_status.sv  Tail fault flag and its clear, core side
+// =============================================================================
+
+module tru_fault_status (
+  input  logic clk,
+  input  logic rst_n,
+
+  input  logic result_fault,
+
+  input  logic clear_request,
+  output logic clear_acknowledge,
+  output logic fault_seen
+);
+
+  logic clear_request_sync;
+  logic clear_taken;
+
+  tru_sync u_clear_request_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (clear_request),
+    .q     (clear_request_sync)
+  );
+
+  // Clear handshake
+  // The acknowledge follows the request also in reset, so a request that
+  // arrives while the core is reset takes no clear edge after the reset.
+  always_ff @(posedge clk) begin
+    clear_acknowledge <= clear_request_sync;
+  end
+
+  assign clear_taken = clear_request_sync && !clear_acknowledge;
+
+  // Flag
+  // A fault at the clear's own edge wins, so no fault after a clear is lost.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fault_seen <= 1'b0;
+    end else if (result_fault) begin
+      fault_seen <= 1'b1;
+    end else if (clear_taken) begin
+      fault_seen <= 1'b0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tru_registers.sv b/rtl/tru_registers.sv
--- a/rtl/tru_registers.sv	2026-12-21 01:35:43.749012920 +0000
+++ b/rtl/tru_registers.sv	2026-12-21 01:35:43.994377874 +0000
@@ -25,7 +25,11 @@
   input  logic [2:0]        count_misses,
   input  logic [2:0]        count_reissues,
   input  logic [2:0]        count_replays,
-  input  logic              count_fill
+  input  logic              count_fill,
+
+  input  logic              fault_seen,
+  output logic              clear_fault_request,
+  input  logic              clear_fault_acknowledge
 );
 
   // ---------------------------------------------------------------------------
@@ -81,6 +85,12 @@
   logic [7:0][31:0]  snapshot;
   logic [7:0][31:0]  count_register;
 
+  logic              clear_fault_write;
+  logic              clear_fault_idle;
+  logic              clear_fault_pending;
+  logic              clear_fault_acknowledge_sync;
+  logic              fault_seen_sync;
+
   // ---------------------------------------------------------------------------
   // Ring node
   // ---------------------------------------------------------------------------
@@ -114,7 +124,8 @@
     end else if (access_address == ADDRESS_REISSUE_LIMIT) begin
       access_read_data = {5'd0, ring_config.reissue_limit};
     end else if (access_address == ADDRESS_STATUS) begin
-      access_read_data = {4'd0,
+      access_read_data = {3'd0,
+                          fault_seen_sync,
                           config_lost,
                           reload_request,
                           snapshot_request,
@@ -322,6 +333,49 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Tail fault flag: read and clear
+  // ---------------------------------------------------------------------------
+
+  tru_sync u_fault_seen_sync (
+    .clk   (ring_clk),
+    .rst_n (1'b1),
+    .d     (fault_seen),
+    .q     (fault_seen_sync)
+  );
+
+  tru_sync u_clear_fault_acknowledge_sync (
+    .clk   (ring_clk),
+    .rst_n (1'b1),
+    .d     (clear_fault_acknowledge),
+    .q     (clear_fault_acknowledge_sync)
+  );
+
+  assign clear_fault_write = write_control && access_write_data[3];
+  assign clear_fault_idle  = !clear_fault_request && !clear_fault_acknowledge_sync;
+
+  // Level handshake, as for the commit. A clear written while one is in
+  // flight waits as the one pending clear.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      clear_fault_request <= 1'b0;
+    end else if (clear_fault_request) begin
+      clear_fault_request <= !clear_fault_acknowledge_sync;
+    end else begin
+      clear_fault_request <= clear_fault_idle && (clear_fault_pending || clear_fault_write);
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      clear_fault_pending <= 1'b0;
+    end else if (clear_fault_idle) begin
+      clear_fault_pending <= 1'b0;
+    end else if (clear_fault_write) begin
+      clear_fault_pending <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Core side
   // ---------------------------------------------------------------------------
