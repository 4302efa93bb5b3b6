--- a/tb/dba_top_tb.sv
+++ b/tb/dba_top_tb.sv
@@ -187,6 +187,13 @@
     bit res_hold_last = 0;
     event command_started;
 
+    // Sweep commands at one ring-to-clk phase
+    longint clk_rise_ps = -1;
+    longint clk_period_ps = 0;
+    longint sweep_phase_ps = -1;
+    longint sweep_wait_bound = 0;
+    longint sweep_longest_wait = 0;
+
     // Load sender
     bit load_enable = 0;
     int load_next = 0;
@@ -576,6 +583,21 @@
         end
     end
 
+    // The time is taken into a variable first: in an expression, one simulator reads $realtime in whole
+    // time units.
+    function automatic longint time_ps(input realtime when);
+        return longint'(when * 1000.0);
+    endfunction
+
+    always @(posedge clk) begin : clk_rise_monitor
+        realtime now;
+        now = $realtime;
+        if (clk_rise_ps >= 0) begin
+            clk_period_ps = time_ps(now) - clk_rise_ps;
+        end
+        clk_rise_ps = time_ps(now);
+    end
+
     // Moves and restart drops of a last result beat, for the sweeps
     always @(posedge clk) begin : result_drop_monitor
         logic held;
@@ -2023,11 +2045,75 @@
         end
     endtask
 
-    // One trial on a held last result beat. The COMMAND is written from a ring cycle of the given
-    // parity, and the beat is let go so that it moves `offset` clk edges after the first clk edge
-    // that follows the data byte's sampling edge (reference). With offset < 0 the beat stays held.
-    // Edges are returned in clk cycles from that reference, -1 where nothing happened.
-    task automatic last_beat_trial(input logic [7:0] command, input int parity, input int offset,
+    // Time after the last clk rise, in ps. A clk rise at the same time step gives 0 whether or not
+    // the monitor has seen it yet.
+    function automatic longint clk_phase(input longint time_ps);
+        longint phase;
+        phase = (time_ps - clk_rise_ps) % clk_period_ps;
+        return (phase < 0) ? phase + clk_period_ps : phase;
+    endfunction
+
+    function automatic longint gcd(input longint a, input longint b);
+        return (b == 0) ? a : gcd(b, a % b);
+    endfunction
+
+    // The first command of the sweep sets the phase of its data byte's sampling edge to clk. Every
+    // later command starts on the ring edge whose data byte, sampled two ring cycles later, has the
+    // same phase. The phases recur every clk period / gcd(ring period, clk period) ring cycles, so
+    // a longer wait fails.
+    task automatic wait_sweep_phase();
+        longint ring_ps;
+        longint waited;
+        realtime now;
+        ring_ps = time_ps(RING_PERIOD_NS);
+        @(posedge ring_clk);
+        if (sweep_phase_ps < 0) begin
+            return;
+        end
+        waited = 0;
+        now = $realtime;
+        while (clk_phase(time_ps(now) + 2 * ring_ps) != sweep_phase_ps) begin
+            if (waited >= sweep_wait_bound) begin
+                check_failed($sformatf("no ring edge at the sweep's phase of %0d ps within the wait bound of %0d ring_clk cycles",
+                                       sweep_phase_ps, sweep_wait_bound));
+                finish_bench();
+            end
+            @(posedge ring_clk);
+            now = $realtime;
+            waited++;
+        end
+        if (waited > sweep_longest_wait) begin
+            sweep_longest_wait = waited;
+        end
+    endtask
+
+    function automatic void note_sweep_phase(input realtime sampled);
+        longint sampled_ps;
+        longint ring_ps;
+        longint phase;
+        sampled_ps = time_ps(sampled);
+        ring_ps = time_ps(RING_PERIOD_NS);
+        if (clk_period_ps <= 0) begin
+            check_failed("clk period not measured before the sweep");
+            finish_bench();
+        end
+        phase = clk_phase(sampled_ps);
+        if (sweep_phase_ps < 0) begin
+            sweep_phase_ps = phase;
+            sweep_wait_bound = clk_period_ps / gcd(ring_ps, clk_period_ps);
+            $display("check: sweep phase, data bytes sampled %0d ps after a clk rise (clk %0d ps, ring_clk %0d ps), wait bound %0d ring_clk cycles, time-out at %0d",
+                     sweep_phase_ps, clk_period_ps, ring_ps, sweep_wait_bound, sweep_wait_bound + 1);
+        end else if (phase != sweep_phase_ps) begin
+            check_failed($sformatf("sweep command's data byte sampled %0d ps after a clk rise, the sweep's phase is %0d ps",
+                                   phase, sweep_phase_ps));
+        end
+    endfunction
+
+    // One trial on a held last result beat. The COMMAND is written at the sweep's phase, and the beat
+    // is let go so that it moves `offset` clk edges after the first clk edge that follows the data
+    // byte's sampling edge (reference). With offset < 0 the beat stays held. Edges are returned in
+    // clk cycles from that reference, -1 where nothing happened.
+    task automatic last_beat_trial(input logic [7:0] command, input int offset,
                                    output int moved_at, output int dropped_at);
         realtime sampled;
         realtime reference;
@@ -2035,16 +2121,14 @@
         start_pass(1);
         wait_held_last_beat("command on a last beat");
         res_drop_allowed = 1;
-        @(posedge ring_clk);
-        if (ring_cycle % 2 != parity) begin
-            @(posedge ring_clk);
-        end
+        wait_sweep_phase();
         fork
             ring_write(ADDR_COMMAND, command);
             begin
                 @(command_started);
                 repeat (2) @(posedge ring_clk);
                 sampled = $realtime;
+                note_sweep_phase(sampled);
                 @(posedge clk);
                 reference = $realtime;
                 if (offset >= 0) begin
@@ -2067,13 +2151,15 @@
     endtask
 
     // Sweeps of clear_status and of restart across a last result beat. The edge where a command
-    // reaches the core is not seen at the ports, but a restart alone drops a held last beat at a
-    // fixed distance from it, because every command crosses by the same transfer. Restarts from ring
-    // cycles of the same parity before and after each trial give that edge (L). A ring cycle is close
-    // to 4.5 clk cycles and the phase between the clocks drifts by about 1 ps every two ring cycles,
-    // so a trial whose two restarts disagree is checked for its count alone. The clear outcomes,
-    // placed by their distance from L, must then step once from 0 to 1: the first 1 is the beat
-    // counted on the clear's own edge and the ones after it are cleared first and counted after.
+    // reaches the core is not seen at the ports, but every command crosses by the same transfer, so
+    // commands written at one phase to clk reach the core on the same edge, and a restart alone
+    // drops a held last beat RESTART_DROP_EDGES edges after it. Restarts before and after each
+    // trial give the drop edge (L), and they must agree. The clear outcomes, placed by their
+    // distance from L, must step once from 0 to 1: the first 1 is the beat counted on the clear's
+    // own edge, which moved one cycle before it, and the ones after it are cleared first and
+    // counted after.
+    localparam int RESTART_DROP_EDGES = 2;
+
     task automatic commands_on_last_beat();
         int clear_offsets [6] = '{-5, -4, -3, -2, -1, 0};
         int restart_offsets [4] = '{-1, 0, 1, 2};
@@ -2089,6 +2175,7 @@
         int last_zero;
         int first_one;
         int outcomes [3];
+        int expected_first_one;
         int restart_moved;
         int restart_cut;
         bit is_clear;
@@ -2100,25 +2187,34 @@
         load_gap_pct = 0;
         wgt_gap_pct = 0;
         res_stall_pct = 0;
-        for (int parity = 0; parity < 2; parity++) begin
-            last_beat_trial(COMMAND_RESTART, parity, -1, moved_at, latency_before);
+        for (int round = 0; round < 2; round++) begin
+            last_beat_trial(COMMAND_RESTART, -1, moved_at, latency_before);
             check_count_settled("after a restart on a held last beat");
             for (int trial = 0; trial < 10; trial++) begin
                 is_clear = (trial < 6);
                 offset = latency_before + (is_clear ? clear_offsets[trial] : restart_offsets[trial - 6]);
+
+                // A count of 1 or more ahead of each clear, so that a clear that fails to act reads 2 or more
+                if (is_clear) begin
+                    run_pass(1, 0, "pass ahead of a clear_status on a last beat");
+                end
                 count_before = tiles_moved;
                 if (latency_before < 8) begin
                     check_failed($sformatf("restart on a held last beat: beat dropped %0d cycles after the reference edge",
                                            latency_before));
                     finish_bench();
                 end
-                last_beat_trial(is_clear ? COMMAND_CLEAR : COMMAND_RESTART, parity, offset, moved_at, dropped_at);
+                last_beat_trial(is_clear ? COMMAND_CLEAR : COMMAND_RESTART, offset, moved_at, dropped_at);
                 check_count_settled($sformatf("after %s with a last beat %0d clk cycles after the reference edge",
                                               is_clear ? "clear_status" : "restart", offset));
-                last_beat_trial(COMMAND_RESTART, parity, -1, dropped_at, latency_after);
+                last_beat_trial(COMMAND_RESTART, -1, dropped_at, latency_after);
                 if (latency_after < 0) begin
                     check_failed("restart did not drop a held last result beat");
                 end
+                if (latency_after != latency_before) begin
+                    check_failed($sformatf("restarts at one phase before and after a trial dropped the beat on edges %0d and %0d",
+                                           latency_before, latency_after));
+                end
                 if (is_clear) begin
                     if (moved_at < 0 || settled_value > 8'd1) begin
                         check_failed($sformatf("clear_status with a last beat let go %0d clk cycles after the reference edge: beat moved at %0d, TILE_COUNT %0d, expected 0 or 1",
@@ -2176,6 +2272,13 @@
             $display("check: clear_status with the last beat %0d clk cycles from the restart's drop: %s, TILE_COUNT %0d",
                      clear_place[i], outcome, clear_count[i]);
         end
+        expected_first_one = -(RESTART_DROP_EDGES + 1);
+        if (first_one != expected_first_one) begin
+            check_failed($sformatf("clear_status on a last beat: first count of 1 with the beat %0d clk cycles from the restart's drop, expected %0d, so the clear acts on edge %0d and not on edge %0d",
+                                   first_one, expected_first_one, first_one + 1, -RESTART_DROP_EDGES));
+        end
+        $display("check: sweep phase %0d ps, longest wait %0d of %0d ring_clk cycles", sweep_phase_ps,
+                 sweep_longest_wait, sweep_wait_bound);
         if (outcomes[0] == 0 || outcomes[1] < 2 || outcomes[2] == 0 || restart_moved == 0 || restart_cut == 0) begin
             check_failed($sformatf("sweeps on a last beat: clear after, on and before the counting edge %0d, %0d and %0d times, restart moved %0d and cut %0d times",
                                    outcomes[0], outcomes[1], outcomes[2], restart_moved, restart_cut));
