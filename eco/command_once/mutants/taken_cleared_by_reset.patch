diff --git a/rtl/dba_handshake_receiver.v b/rtl/dba_handshake_receiver.v
index 26f5add..c69a1f9 100644
--- a/rtl/dba_handshake_receiver.v
+++ b/rtl/dba_handshake_receiver.v
@@ -54,7 +54,7 @@ module dba_handshake_receiver #(
             reg  taken;
 
             always @(posedge clk) begin
-                taken <= request_sync & (taken | acknowledge_next);
+                taken <= rst_n & request_sync & (taken | acknowledge_next);
             end
 
             assign replay = taken;
