--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -323,6 +323,16 @@
     assign core_restart = restart_pulse & rst_n;
     assign core_clear_status = clear_pulse & rst_n;
 
+    reg clear_late;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            clear_late <= 1'b0;
+        end else begin
+            clear_late <= core_clear_status;
+        end
+    end
+
     // pixel tile count
     // The count takes the port handshake alone, one cycle later, so that an abort or a restart
     // in the same cycle never loses a last beat that moved. A core reset or clear_status
@@ -357,7 +367,7 @@
 
     dba_clock_gate u_count_gate (
         .clk         (clk),
-        .enable      (last_beat | core_clear_status),
+        .enable      (last_beat | clear_late),
         .test_enable (scan_en),
         .rst_n       (rst_n),
         .gated_clk   (count_clk)
@@ -366,7 +376,7 @@
     always @(posedge count_clk) begin
         if (!rst_n) begin
             tile_count <= 8'd0;
-        end else if (core_clear_status) begin
+        end else if (clear_late) begin
             tile_count <= {7'd0, last_beat};
         end else begin
             tile_count <= tile_count + 8'd1;
