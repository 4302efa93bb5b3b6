diff --git a/rtl/dba_ring_node.v b/rtl/dba_ring_node.v
index 93196c7..a72d5ad 100644
--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -323,7 +323,7 @@ module dba_ring_node (
             clear_pulse <= 1'b0;
         end else begin
             restart_pulse <= config_take & ~config_replay & config_held[1];
-            clear_pulse <= config_take & ~config_replay & config_held[0];
+            clear_pulse <= config_take & config_held[0];
         end
     end
 
