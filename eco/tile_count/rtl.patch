diff --git a/rtl/dba_ring_node.v b/rtl/dba_ring_node.v
index 918367b..155ef47 100644
--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -10,6 +10,9 @@ module dba_ring_node (
     input  wire       clk,
     input  wire       rst_n,
     input  wire [4:0] core_status,
+    input  wire       core_res_valid,
+    input  wire       core_res_ready,
+    input  wire       core_res_last,
     output reg        core_config_landed,
     output reg        core_separate_x,
     output wire       core_restart,
@@ -23,10 +26,12 @@ module dba_ring_node (
     // byte sits in the input register. The configuration and any pending commands cross to clk
     // as one handshake transfer, sent again after a ring reset and whenever the core reports
     // config_wait, and the core's status crosses back by a second handshake that never stops.
+    // The status transfer also carries the core's count of finished pixel tiles.
 
     localparam ADDR_CTRL = 4'd0;
     localparam ADDR_COMMAND = 4'd1;
     localparam ADDR_STATUS = 4'd2;
+    localparam ADDR_TILE_COUNT = 4'd3;
 
     // input register
     reg       in_valid;
@@ -124,6 +129,8 @@ module dba_ring_node (
 
     // read value after the write
     reg [5:0] status_copy;
+    reg [7:0] count_copy;
+    reg       status_current;
     reg [7:0] register_value;
 
     always @(*) begin
@@ -132,7 +139,10 @@ module dba_ring_node (
                 register_value = {7'd0, write_ctrl ? in_byte[0] : ctrl_separate_x};
             end
             ADDR_STATUS: begin
-                register_value = {2'd0, status_copy};
+                register_value = {1'b0, status_current, status_copy};
+            end
+            ADDR_TILE_COUNT: begin
+                register_value = count_copy;
             end
             default: begin
                 register_value = 8'd0;
@@ -224,7 +234,7 @@ module dba_ring_node (
     // status receiver
     wire       status_request;
     wire       status_acknowledge;
-    wire [5:0] status_held;
+    wire [13:0] status_held;
     wire       status_take;
     wire       status_clk;
 
@@ -244,11 +254,16 @@ module dba_ring_node (
         .gated_clk   (status_clk)
     );
 
+    // A ring reset clears both copies, and current stays low until the next transfer lands.
     always @(posedge status_clk) begin
         if (!ring_rst_n) begin
             status_copy <= 6'd0;
+            count_copy <= 8'd0;
+            status_current <= 1'b0;
         end else begin
-            status_copy <= status_held;
+            status_copy <= status_held[5:0];
+            count_copy <= status_held[13:6];
+            status_current <= 1'b1;
         end
     end
 
@@ -305,12 +320,59 @@ module dba_ring_node (
     assign core_restart = restart_pulse & rst_n;
     assign core_clear_status = clear_pulse & rst_n;
 
+    // pixel tile count
+    // The count takes the port handshake alone, one cycle later, so that an abort, a restart
+    // or a clear in the same cycle never loses a last beat that moved. Only a core reset
+    // clears it. The pulse's gate opens on a valid last beat whatever res_ready does, because
+    // the pulse then either rises or stays low.
+    wire      last_offered;
+    wire      last_moved;
+    reg       last_beat;
+    reg [7:0] tile_count;
+    wire      beat_clk;
+    wire      count_clk;
+
+    assign last_offered = core_res_valid & core_res_last;
+    assign last_moved = last_offered & core_res_ready;
+
+    dba_clock_gate u_beat_gate (
+        .clk         (clk),
+        .enable      (last_offered | last_beat),
+        .test_enable (scan_en),
+        .rst_n       (rst_n),
+        .gated_clk   (beat_clk)
+    );
+
+    always @(posedge beat_clk) begin
+        if (!rst_n) begin
+            last_beat <= 1'b0;
+        end else begin
+            last_beat <= last_moved;
+        end
+    end
+
+    dba_clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      (last_beat),
+        .test_enable (scan_en),
+        .rst_n       (rst_n),
+        .gated_clk   (count_clk)
+    );
+
+    always @(posedge count_clk) begin
+        if (!rst_n) begin
+            tile_count <= 8'd0;
+        end else begin
+            tile_count <= tile_count + 8'd1;
+        end
+    end
+
     // status sender
     // After 20 idle cycles the acknowledge that the sender looks at was sampled 19 core cycles
     // (16.9 ns) after the request fell, later than the ring side's echo of the fallen request,
     // which takes at most three ring cycles (12 ns).
     dba_handshake_sender #(
-        .WIDTH       (6),
+        .WIDTH       (14),
         .IDLE_CYCLES (20),
         .IDLE_WIDTH  (5)
     ) u_status_sender (
@@ -318,7 +380,7 @@ module dba_ring_node (
         .rst_n       (rst_n),
         .scan_en     (scan_en),
         .send        (1'b1),
-        .send_data   ({~core_config_landed, core_status}),
+        .send_data   ({tile_count, ~core_config_landed, core_status}),
         .acknowledge (status_acknowledge),
         .request     (status_request),
         .held_data   (status_held),
diff --git a/rtl/dba_top.v b/rtl/dba_top.v
index 879d20b..212ec0b 100644
--- a/rtl/dba_top.v
+++ b/rtl/dba_top.v
@@ -66,6 +66,9 @@ module dba_top (
         .rst_n              (core_rst_n),
         .scan_en            (scan_en),
         .core_status        (core_status),
+        .core_res_valid     (res_valid),
+        .core_res_ready     (res_ready),
+        .core_res_last      (res_last),
         .core_config_landed (core_config_landed),
         .core_separate_x    (core_separate_x),
         .core_restart       (core_restart),
