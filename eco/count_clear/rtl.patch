diff --git a/rtl/dba_handshake_receiver.v b/rtl/dba_handshake_receiver.v
index f209fb5..fb390d5 100644
--- a/rtl/dba_handshake_receiver.v
+++ b/rtl/dba_handshake_receiver.v
@@ -1,5 +1,7 @@
 // Receiving side of a four-phase handshake with held data
-module dba_handshake_receiver (
+module dba_handshake_receiver #(
+    parameter TAKE_AFTER_RESET = 0
+) (
     input  wire clk,
     input  wire rst_n,
     input  wire request,
@@ -10,7 +12,9 @@ module dba_handshake_receiver (
     // The acknowledge echoes the synchronized request. The held data is taken only on a rise
     // of the request seen after our own reset. A request that is already high when the reset
     // ends is acknowledged without being taken, because its sender may drop it and change the
-    // data at any moment, and the sender then starts again.
+    // data at any moment, and the sender then starts again. With TAKE_AFTER_RESET set, such a
+    // request is taken in the first cycle after the reset instead, so that a transfer started
+    // while this side was in reset still lands. Its data has been held since the request rose.
     wire request_sync;
 
     dba_sync #(
@@ -26,7 +30,7 @@ module dba_handshake_receiver (
     always @(posedge clk) begin
         if (!rst_n) begin
             acknowledge <= 1'b0;
-            armed <= 1'b0;
+            armed <= (TAKE_AFTER_RESET != 0);
         end else begin
             acknowledge <= request_sync;
             armed <= armed | ~request_sync;
diff --git a/rtl/dba_ring_node.v b/rtl/dba_ring_node.v
index 155ef47..96f98a4 100644
--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -281,7 +281,10 @@ module dba_ring_node (
     reg  restart_pulse;
     reg  clear_pulse;
 
-    dba_handshake_receiver u_config_receiver (
+    // A command written while the core is in reset lands when the reset ends.
+    dba_handshake_receiver #(
+        .TAKE_AFTER_RESET (1)
+    ) u_config_receiver (
         .clk         (clk),
         .rst_n       (rst_n),
         .request     (config_request),
@@ -321,10 +324,11 @@ module dba_ring_node (
     assign core_clear_status = clear_pulse & rst_n;
 
     // pixel tile count
-    // The count takes the port handshake alone, one cycle later, so that an abort, a restart
-    // or a clear in the same cycle never loses a last beat that moved. Only a core reset
-    // clears it. The pulse's gate opens on a valid last beat whatever res_ready does, because
-    // the pulse then either rises or stays low.
+    // The count takes the port handshake alone, one cycle later, so that an abort or a restart
+    // in the same cycle never loses a last beat that moved. A core reset or clear_status
+    // clears it, and a clear on the edge of a counted last beat leaves 1. The pulse's gate
+    // opens on a valid last beat whatever res_ready does, because the pulse then either rises
+    // or stays low.
     wire      last_offered;
     wire      last_moved;
     reg       last_beat;
@@ -353,7 +357,7 @@ module dba_ring_node (
 
     dba_clock_gate u_count_gate (
         .clk         (clk),
-        .enable      (last_beat),
+        .enable      (last_beat | core_clear_status),
         .test_enable (scan_en),
         .rst_n       (rst_n),
         .gated_clk   (count_clk)
@@ -362,6 +366,8 @@ module dba_ring_node (
     always @(posedge count_clk) begin
         if (!rst_n) begin
             tile_count <= 8'd0;
+        end else if (core_clear_status) begin
+            tile_count <= {7'd0, last_beat};
         end else begin
             tile_count <= tile_count + 8'd1;
         end
