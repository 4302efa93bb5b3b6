diff --git a/rtl/dba_handshake_receiver.v b/rtl/dba_handshake_receiver.v
index 26f5add..3e8476c 100644
--- a/rtl/dba_handshake_receiver.v
+++ b/rtl/dba_handshake_receiver.v
@@ -54,7 +54,7 @@ module dba_handshake_receiver #(
             reg  taken;
 
             always @(posedge clk) begin
-                taken <= request_sync & (taken | acknowledge_next);
+                taken <= request_sync & taken;
             end
 
             assign replay = taken;
