diff --git a/rtl/dba_ring_node.v b/rtl/dba_ring_node.v
index 93196c7..300fe13 100644
--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -322,7 +322,7 @@ module dba_ring_node (
             restart_pulse <= 1'b0;
             clear_pulse <= 1'b0;
         end else begin
-            restart_pulse <= config_take & ~config_replay & config_held[1];
+            restart_pulse <= config_take & config_held[1];
             clear_pulse <= config_take & ~config_replay & config_held[0];
         end
     end
