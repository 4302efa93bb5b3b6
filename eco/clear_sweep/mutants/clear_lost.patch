--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -367,7 +367,7 @@
         if (!rst_n) begin
             tile_count <= 8'd0;
         end else if (core_clear_status) begin
-            tile_count <= {7'd0, last_beat};
+            tile_count <= 8'd0;
         end else begin
             tile_count <= tile_count + 8'd1;
         end
