--- a/rtl/dba_ring_node.v
+++ b/rtl/dba_ring_node.v
@@ -2,6 +2,7 @@
 module dba_ring_node (
     input  wire       ring_clk,
     input  wire       ring_rst_n,
+    input  wire       ring_pin_rst_n,
     input  wire       ring_in_valid,
     input  wire [7:0] ring_in_data,
     output wire       ring_out_valid,
@@ -287,13 +288,22 @@
     // command acts once.
     wire config_replay;
 
+    // The request reaches the core only while the ring reset input is high. The ring node's
+    // own reset acts two to three ring_clk edges after that input falls, and its flops may
+    // come up in any state, so without the cut a request that the sender never raised could
+    // be high when the core's reset ends, and be taken. The cut only lowers the request, and
+    // only when the reset input falls, when a transfer in flight is dropped anyway.
+    wire config_request_live;
+
+    assign config_request_live = config_request & ring_pin_rst_n;
+
     dba_handshake_receiver #(
         .TAKE_AFTER_RESET (1),
         .TAKE_ONCE        (1)
     ) u_config_receiver (
         .clk         (clk),
         .rst_n       (rst_n),
-        .request     (config_request),
+        .request     (config_request_live),
         .acknowledge (config_acknowledge),
         .take        (config_take),
         .replay      (config_replay)
--- a/rtl/dba_seq.v
+++ b/rtl/dba_seq.v
@@ -10,7 +10,6 @@
 
     output reg          discarding,
     output reg          abort,
-    output reg          tile_running,
     output reg          tile_end,
 
     input  wire         load_started,
@@ -242,13 +241,11 @@
             layer_start    <= 1'b0;
             result_start   <= 1'b0;
             tile_end       <= 1'b0;
-            tile_running   <= 1'b0;
         end else begin
             bank_release <= 2'b00;
             layer_start  <= 1'b0;
             result_start <= 1'b0;
             tile_end     <= 1'b0;
-            tile_running <= state == STATE_RUN;
 
             groups_pending <= groups_pending + {2'b00, issue & last_tap} - {2'b00, group_done};
 
--- a/rtl/dba_top.v
+++ b/rtl/dba_top.v
@@ -58,6 +58,7 @@
     dba_ring_node u_ring_node (
         .ring_clk           (ring_clk),
         .ring_rst_n         (ring_sync_rst_n),
+        .ring_pin_rst_n     (ring_rst_n),
         .ring_in_valid      (ring_in_valid),
         .ring_in_data       (ring_in_data),
         .ring_out_valid     (ring_out_valid),
@@ -78,7 +79,6 @@
     // Unit wiring
     wire         discarding;
     wire         abort;
-    wire         tile_running;
     wire         tile_end;
 
     wire         load_started;
@@ -221,7 +221,6 @@
         .config_landed      (core_config_landed),
         .discarding         (discarding),
         .abort              (abort),
-        .tile_running       (tile_running),
         .record_error       (record_error),
         .kernel             (kernel),
         .bank_full          (bank_full),
@@ -261,7 +260,6 @@
         .status                   (core_status),
         .discarding               (discarding),
         .abort                    (abort),
-        .tile_running             (tile_running),
         .tile_end                 (tile_end),
         .load_started             (load_started),
         .load_finished            (load_finished),
--- a/rtl/dba_wgt_rx.v
+++ b/rtl/dba_wgt_rx.v
@@ -12,7 +12,6 @@
     input  wire         config_landed,
     input  wire         discarding,
     input  wire         abort,
-    input  wire         tile_running,
     output reg          record_error,
 
     output wire [199:0] kernel,
@@ -29,8 +28,12 @@
 
     // Beats are taken into a register and parsed in the next cycle. A header
     // stops the stream for two cycles while it is decoded and the record's
-    // length is worked out, and a kernel record is then held until no layer
-    // is waiting or running, so that the running program keeps its kernel.
+    // length is worked out, and a kernel record is then held while a layer
+    // record waits in a weight bank or a layer is running, so that the running
+    // program keeps its kernel. A bank is released only when its layer has
+    // drained, so the banks alone tell both. A tile whose load has ended but
+    // whose first layer record is still behind the kernel record holds no
+    // bank, and the kernel record is taken.
     // Scale and weight beats are paired into 128-bit words of the weight bank
     // that the sequencer is not using, and the layer header goes into a
     // register beside that bank.
@@ -52,19 +55,16 @@
     reg landed;
     reg discard_seen;
     reg abort_seen;
-    reg running_seen;
 
     always @(posedge clk) begin
         if (!local_rst_n) begin
             landed       <= 1'b0;
             discard_seen <= 1'b1;
             abort_seen   <= 1'b1;
-            running_seen <= 1'b0;
         end else begin
             landed       <= config_landed;
             discard_seen <= discarding;
             abort_seen   <= abort;
-            running_seen <= tile_running;
         end
     end
 
@@ -173,7 +173,7 @@
                     phase <= record_kernel ? PHASE_HOLD : PHASE_BODY;
                 end
                 PHASE_HOLD: begin
-                    if (~running_seen & (bank_full == 2'b00)) begin
+                    if (bank_full == 2'b00) begin
                         phase <= PHASE_BODY;
                     end
                 end
