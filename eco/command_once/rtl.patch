diff --git a/rtl/dba_handshake_receiver.v b/rtl/dba_handshake_receiver.v
index fb390d5..26f5add 100644
--- a/rtl/dba_handshake_receiver.v
+++ b/rtl/dba_handshake_receiver.v
@@ -1,12 +1,14 @@
 // Receiving side of a four-phase handshake with held data
 module dba_handshake_receiver #(
-    parameter TAKE_AFTER_RESET = 0
+    parameter TAKE_AFTER_RESET = 0,
+    parameter TAKE_ONCE = 0
 ) (
     input  wire clk,
     input  wire rst_n,
     input  wire request,
     output reg  acknowledge,
-    output wire take
+    output wire take,
+    output wire replay
 );
 
     // The acknowledge echoes the synchronized request. The held data is taken only on a rise
@@ -39,4 +41,26 @@ module dba_handshake_receiver #(
 
     assign take = rst_n & armed & request_sync & ~acknowledge;
 
+    // transfer already taken
+    // With TAKE_ONCE set, taken marks a transfer that this side has acknowledged, until the
+    // request falls. A core reset that cuts the acknowledge does not clear it, so the take of
+    // the same transfer after the reset is flagged as a replay. It is set from the
+    // acknowledge's own next value, which carries the reset, so no edge inside a reset sets
+    // it. It needs no reset, since the request synchronizer runs through a core reset and the
+    // sender holds the request low through its own.
+    generate
+        if (TAKE_ONCE != 0) begin : g_once
+            wire acknowledge_next = rst_n ? request_sync : 1'b0;
+            reg  taken;
+
+            always @(posedge clk) begin
+                taken <= request_sync & (taken | acknowledge_next);
+            end
+
+            assign replay = taken;
+        end else begin : g_every
+            assign replay = 1'b0;
+        end
+    endgenerate
+
 endmodule
diff --git a/rtl/dba_ring_node.v b/rtl/dba_ring_node.v
index 96f98a4..93196c7 100644
--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -243,7 +243,8 @@ module dba_ring_node (
         .rst_n       (ring_rst_n),
         .request     (status_request),
         .acknowledge (status_acknowledge),
-        .take        (status_take)
+        .take        (status_take),
+        .replay      ()
     );
 
     dba_clock_gate u_status_gate (
@@ -281,15 +282,21 @@ module dba_ring_node (
     reg  restart_pulse;
     reg  clear_pulse;
 
-    // A command written while the core is in reset lands when the reset ends.
+    // A command written while the core is in reset lands when the reset ends. A transfer taken
+    // again after a reset that cut its acknowledge lands the configuration alone, so that a
+    // command acts once.
+    wire config_replay;
+
     dba_handshake_receiver #(
-        .TAKE_AFTER_RESET (1)
+        .TAKE_AFTER_RESET (1),
+        .TAKE_ONCE        (1)
     ) u_config_receiver (
         .clk         (clk),
         .rst_n       (rst_n),
         .request     (config_request),
         .acknowledge (config_acknowledge),
-        .take        (config_take)
+        .take        (config_take),
+        .replay      (config_replay)
     );
 
     dba_clock_gate u_landed_gate (
@@ -315,8 +322,8 @@ module dba_ring_node (
             restart_pulse <= 1'b0;
             clear_pulse <= 1'b0;
         end else begin
-            restart_pulse <= config_take & config_held[1];
-            clear_pulse <= config_take & config_held[0];
+            restart_pulse <= config_take & ~config_replay & config_held[1];
+            clear_pulse <= config_take & ~config_replay & config_held[0];
         end
     end
 
