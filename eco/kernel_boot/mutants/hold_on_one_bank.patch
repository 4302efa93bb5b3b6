--- a/rtl/dba_wgt_rx.v
+++ b/rtl/dba_wgt_rx.v
@@ -173,7 +173,7 @@
                     phase <= record_kernel ? PHASE_HOLD : PHASE_BODY;
                 end
                 PHASE_HOLD: begin
-                    if (bank_full == 2'b00) begin
+                    if (~bank_full[0]) begin
                         phase <= PHASE_BODY;
                     end
                 end
