--- a/tb/dba_top_tb.sv
+++ b/tb/dba_top_tb.sv
@@ -128,6 +128,7 @@
     longint cycle = 0;
     longint ring_cycle = 0;
     int error_count = 0;
+    int error_limit = ERROR_LIMIT;
     int load_gap_pct = 0;
     int wgt_gap_pct = 0;
     int res_stall_pct = 0;
@@ -261,7 +262,7 @@
     function automatic void check_failed(input string message);
         error_count++;
         $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
-        if (error_count >= ERROR_LIMIT) begin
+        if (error_count >= error_limit) begin
             finish_bench();
         end
     endfunction
@@ -2414,11 +2415,231 @@
         count_wrap();
     endtask
 
+    // Commands across a core reset
+
+    // Edges are named from C, the clk edge where a command reaches the core
+    function automatic string edge_name(input int offset);
+        if (offset == 0) begin
+            return "C";
+        end
+        return (offset > 0) ? $sformatf("C+%0d", offset) : $sformatf("C%0d", offset);
+    endfunction
+
+    // One command at the sweep's phase on a held last result beat. With reset_edge >= 2, rst_n falls
+    // at mid-cycle two edges ahead of it, so that the internal reset asserts on clk edge reset_edge
+    // from the reference edge (the first clk edge after the data byte's sampling edge), and rises
+    // low_cycles later. The edge where the held beat falls is returned, -1 if it stayed.
+    task automatic command_reset_trial(input logic [7:0] command, input int reset_edge, input int low_cycles,
+                                       output int fall_at);
+        realtime sampled;
+        realtime reference;
+        res_hold_last = 1;
+        start_pass(1);
+        wait_held_last_beat("command across a core reset");
+        stop_senders();
+        res_drop_allowed = 1;
+        wait_sweep_phase();
+        fork
+            ring_write(ADDR_COMMAND, command);
+            begin
+                @(command_started);
+                repeat (2) @(posedge ring_clk);
+                sampled = $realtime;
+                note_sweep_phase(sampled);
+                @(posedge clk);
+                reference = $realtime;
+                if (reset_edge >= 2) begin
+                    repeat (reset_edge - 2) @(posedge clk);
+                    #(period_ns * 0.5);
+                    rst_n = 1'b0;
+                    repeat (low_cycles) @(posedge clk);
+                    #(period_ns * 0.5);
+                    rst_n = 1'b1;
+                    core_release_cycle = cycle;
+                end
+            end
+        join
+        repeat (40) @(posedge clk);
+        fall_at = (last_drop_time > sampled) ? $rtoi((last_drop_time - reference) / period_ns + 0.5) : -1;
+        @(negedge clk);
+        res_hold_last = 0;
+        pass_active = 0;
+        res_armed = 0;
+        load_blocked = 0;
+        res_drop_allowed = 0;
+    endtask
+
+    // STATUS once the replay has landed. We wait for the abort bound after rst_n rises and for
+    // config_wait to fall, and read again a full status age later, because the first copy without
+    // config_wait can be sent on the very edge where the replay's command acts.
+    task automatic status_after_replay(output logic [7:0] status);
+        while ($realtime < core_rise_time + ABORT_BOUND_NS + RING_PERIOD_NS) begin
+            @(posedge ring_clk);
+        end
+        wait_status(STATUS_CONFIG_WAIT | STATUS_CURRENT, STATUS_CURRENT, "the replay after a core reset on a command",
+                    status);
+        ring_idle(20);
+        ring_read(ADDR_STATUS, status);
+    endtask
+
+    // restart, then clear_status, with the internal core reset asserting on edge C + offset. From
+    // C - 1 on the command counts as taken before the reset and must not act again after it, so
+    // the reset's discarding and abort stand. Up to C - 2 it lands once, with the replay.
+    task automatic commands_on_reset_edge(input int command_edge, input int offset, input int low_cycles);
+        logic [7:0] commands [2] = '{COMMAND_RESTART, COMMAND_CLEAR};
+        string names [2] = '{"restart", "clear_status"};
+        logic [7:0] bits [2] = '{STATUS_DISCARDING, STATUS_ABORT};
+        string bit_names [2] = '{"discarding", "abort"};
+        int expected_fall [2];
+        logic [7:0] expected [2];
+        int fall_at;
+        logic [7:0] status;
+        string label;
+        string summary;
+        bit mismatch;
+        label = $sformatf("edge %s, rst_n low %0d cycles", edge_name(offset), low_cycles);
+        expected_fall[0] = (offset < RESTART_DROP_EDGES) ? offset : RESTART_DROP_EDGES;
+        expected_fall[1] = offset;
+        expected[0] = STATUS_CURRENT | STATUS_ABORT | ((offset >= -1) ? STATUS_DISCARDING : 8'h00);
+        expected[1] = STATUS_CURRENT | STATUS_DISCARDING | ((offset >= -1) ? STATUS_ABORT : 8'h00);
+        summary = "";
+        mismatch = 0;
+        for (int i = 0; i < 2; i++) begin
+            command_reset_trial(commands[i], command_edge + offset, low_cycles, fall_at);
+            status_after_replay(status);
+            if (fall_at < 0) begin
+                check_failed($sformatf("core reset on %s, %s: the held last beat never fell", label, names[i]));
+                mismatch = 1;
+            end else if (fall_at - command_edge != expected_fall[i]) begin
+                check_failed($sformatf("core reset on %s, %s: the held last beat fell on %s, expected %s", label, names[i],
+                                       edge_name(fall_at - command_edge), edge_name(expected_fall[i])));
+                mismatch = 1;
+            end
+            if (status !== expected[i]) begin
+                check_failed($sformatf("core reset on %s, %s: STATUS %h after the replay, expected %h (%s %0d)", label,
+                                       names[i], status, expected[i], bit_names[i], (expected[i] & bits[i]) != 0));
+                mismatch = 1;
+            end
+            summary = {summary, $sformatf("%s%s fall seen %s expected %s, %s seen %0d expected %0d", (i > 0) ? "; " : "",
+                                          names[i], (fall_at < 0) ? "none" : edge_name(fall_at - command_edge),
+                                          edge_name(expected_fall[i]), bit_names[i], (status & bits[i]) != 0,
+                                          (expected[i] & bits[i]) != 0)};
+            restart(1);
+        end
+        $display("%s: %s: %s", label, summary, mismatch ? "mismatch" : "ok");
+    endtask
+
+    // C is not seen at the ports. A restart alone at the sweep's phase drops the held beat
+    // RESTART_DROP_EDGES after it, so reference runs before and after the resets give C, and they
+    // must agree. The resets run from C - 5 to three ring_clk cycles after C, and once more on C - 2
+    // and C - 1 held until well after the acknowledge window.
+    localparam int COMMAND_LOW_CYCLES = 8;
+    localparam int COMMAND_HELD_CYCLES = 40;
+
+    task automatic commands_across_reset();
+        int dropped_before;
+        int dropped_after;
+        int command_edge;
+        int first_offset;
+        int last_offset;
+        load_gap_pct = 0;
+        wgt_gap_pct = 0;
+        res_stall_pct = 0;
+        command_reset_trial(COMMAND_RESTART, -1, 0, dropped_before);
+        command_edge = dropped_before - RESTART_DROP_EDGES;
+        first_offset = -5;
+        last_offset = $rtoi($ceil(3.0 * RING_PERIOD_NS / period_ns));
+        if (dropped_before < 0 || command_edge + first_offset < 2) begin
+            check_failed($sformatf("a restart alone dropped the held beat on edge %0d, too early for a reset on C%0d",
+                                   dropped_before, first_offset));
+            finish_bench();
+        end
+        $display("check: a restart alone drops the held beat on edge %0d from the reference edge, so C is edge %0d (phase %0d ps), resets on %s to %s",
+                 dropped_before, command_edge, sweep_phase_ps, edge_name(first_offset), edge_name(last_offset));
+
+        // Every edge can give four mismatches, and the run goes on to list them all
+        error_limit = error_count + ERROR_LIMIT + 4 * (last_offset - first_offset + 3);
+        for (int offset = first_offset; offset <= last_offset; offset++) begin
+            commands_on_reset_edge(command_edge, offset, COMMAND_LOW_CYCLES);
+        end
+        commands_on_reset_edge(command_edge, -2, COMMAND_HELD_CYCLES);
+        commands_on_reset_edge(command_edge, -1, COMMAND_HELD_CYCLES);
+
+        command_reset_trial(COMMAND_RESTART, -1, 0, dropped_after);
+        if (dropped_after != dropped_before) begin
+            check_failed($sformatf("restarts alone at one phase before and after the resets dropped the beat on edges %0d and %0d",
+                                   dropped_before, dropped_after));
+        end
+        error_limit = error_count + ERROR_LIMIT;
+        $display("check: commands across a core reset in %0d cases, phase %0d ps, longest wait %0d of %0d ring_clk cycles",
+                 last_offset - first_offset + 3, sweep_phase_ps, sweep_longest_wait, sweep_wait_bound);
+    endtask
+
+    // Each reset alone in mid-traffic, with an access in the first cycle after it ends
+    task automatic resets_alone();
+        core_reset_during_pass("mid-result", 1);
+        run_pass(1, 0, "pass after a core reset alone in mid-result");
+        start_pass(2);
+        wait_first_load_done(2);
+        ring_reset_mid_frame();
+        wait_pass_done(pass_limit(2), "pass with a ring reset alone during compute");
+        wait_replay_window();
+        run_pass(1, 0, "pass after a ring reset alone");
+    endtask
+
+    task automatic scenario_command_reset();
+        int gap_pct;
+        int stall_pct;
+        if (info_memory[3] != 0 || error_case) begin
+            check_failed({"case ", case_name, " sets CTRL or ends in an error"});
+            finish_bench();
+        end
+        configure(8'h00);
+        restart(1);
+        gap_pct = load_gap_pct;
+        stall_pct = res_stall_pct;
+        commands_across_reset();
+        load_gap_pct = gap_pct;
+        wgt_gap_pct = gap_pct;
+        res_stall_pct = stall_pct;
+        resets_alone();
+    endtask
+
+    // Test dispatch
+
+    task automatic run_test(input string name);
+        case (name)
+            "basic": begin
+                scenario_basic();
+                if ($test$plusargs("case2=")) begin
+                    check_case_status();
+                    read_case(second_case_name);
+                    configure(info_memory[3][7:0]);
+                    run_pass(tile_count, 0, {"pass of case ", second_case_name});
+                end
+            end
+            "workload": scenario_workload();
+            "reset_load": scenario_core_reset("mid-load");
+            "reset_record": scenario_core_reset("mid-record");
+            "reset_result": scenario_core_reset("mid-result");
+            "ring_reset": scenario_ring_reset();
+            "config": scenario_config();
+            "kernel_hold": scenario_kernel_hold();
+            "errors": scenario_errors();
+            "tile_count": scenario_tile_count();
+            "command_reset": scenario_command_reset();
+            default: begin
+                check_failed({"unknown test ", name});
+            end
+        endcase
+    endtask
+
     // Main sequence
 
     initial begin : main
         int gap_pct;
         int stall_pct;
+        string next_test;
 
         foreach (tile_wgt_end[i]) begin
             tile_wgt_end[i] = 0;
@@ -2447,32 +2668,26 @@
         wgt_gap_pct = gap_pct;
         res_stall_pct = stall_pct;
 
-        case (test_name)
-            "basic": begin
-                scenario_basic();
-                if ($test$plusargs("case2=")) begin
-                    check_case_status();
-                    read_case(second_case_name);
-                    configure(info_memory[3][7:0]);
-                    run_pass(tile_count, 0, {"pass of case ", second_case_name});
-                end
-            end
-            "workload": scenario_workload();
-            "reset_load": scenario_core_reset("mid-load");
-            "reset_record": scenario_core_reset("mid-record");
-            "reset_result": scenario_core_reset("mid-result");
-            "ring_reset": scenario_ring_reset();
-            "config": scenario_config();
-            "kernel_hold": scenario_kernel_hold();
-            "errors": scenario_errors();
-            "tile_count": scenario_tile_count();
-            default: begin
-                check_failed({"unknown test ", test_name});
-            end
-        endcase
-
+        run_test(test_name);
         check_case_status();
         check_count_settled("at the end of the test");
+
+        // With +test2 a second test follows on the same block, on the case of +test2_case if given.
+        // It starts only once the first test has passed, so that a failure is charged to one test.
+        if ($value$plusargs("test2=%s", next_test)) begin
+            if (error_count > 0) begin
+                finish_bench();
+            end
+            $display("check: test %s passed, case %s", test_name, case_name);
+            test_name = next_test;
+            if ($value$plusargs("test2_case=%s", case_name)) begin
+                read_case(case_name);
+            end
+            $display("run: second test %s, case %s", test_name, case_name);
+            run_test(test_name);
+            check_case_status();
+            check_count_settled("at the end of the second test");
+        end
         finish_bench();
     end
 
