--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -357,7 +357,7 @@
 
     dba_clock_gate u_count_gate (
         .clk         (clk),
-        .enable      (last_beat | core_clear_status),
+        .enable      (last_beat | (config_take & config_held[0] & rst_n)),
         .test_enable (scan_en),
         .rst_n       (rst_n),
         .gated_clk   (count_clk)
@@ -366,7 +366,7 @@
     always @(posedge count_clk) begin
         if (!rst_n) begin
             tile_count <= 8'd0;
-        end else if (core_clear_status) begin
+        end else if (config_take & config_held[0] & rst_n) begin
             tile_count <= {7'd0, last_beat};
         end else begin
             tile_count <= tile_count + 8'd1;
