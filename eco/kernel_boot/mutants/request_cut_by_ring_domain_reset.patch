--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -295,7 +295,7 @@
     // only when the reset input falls, when a transfer in flight is dropped anyway.
     wire config_request_live;
 
-    assign config_request_live = config_request & ring_pin_rst_n;
+    assign config_request_live = config_request & ring_rst_n;
 
     dba_handshake_receiver #(
         .TAKE_AFTER_RESET (1),
