--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -366,7 +366,7 @@
     always @(posedge count_clk) begin
         if (!rst_n) begin
             tile_count <= 8'd0;
-        end else if (core_clear_status) begin
+        end else if (core_clear_status & ~last_beat) begin
             tile_count <= {7'd0, last_beat};
         end else begin
             tile_count <= tile_count + 8'd1;
