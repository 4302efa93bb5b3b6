--- a/tb/dba_top_tb.sv
+++ b/tb/dba_top_tb.sv
@@ -809,11 +809,32 @@
 
     // Ring master
 
+    // ring_send hands the frames to one process that sends them. The sign-off simulator compiles each
+    // call of a task that reads module variables as a copy of the task, and the master with its
+    // STATUS and count checks is reached by hundreds of call paths, so its build took minutes.
+    int ring_frames_count = 0;
+    bit ring_frames_due = 0;
+
+    task automatic ring_send(input int count);
+        wait (!ring_frames_due);
+        ring_frames_count = count;
+        ring_frames_due = 1;
+        wait (!ring_frames_due);
+    endtask
+
+    initial begin : ring_master
+        forever begin
+            wait (ring_frames_due);
+            ring_frames(ring_frames_count);
+            ring_frames_due = 0;
+        end
+    end
+
     // Frames go out back to back unless frame_gap asks for idle cycles ahead of a frame. The master
     // drives and samples at falling edges, away from the node's rising edges: byte m, driven at
     // falling edge m, is taken at the next rising edge and leaves two cycles later, at falling edge
     // m + 2. Every other falling edge must show ring_out_valid low.
-    task automatic ring_send(input int count);
+    task automatic ring_frames(input int count);
         int slots;
         int slot_frame [0:63];
         bit slot_second [0:63];
@@ -2054,8 +2075,16 @@
         return (phase < 0) ? phase + clk_period_ps : phase;
     endfunction
 
+    // A loop rather than recursion, because the sign-off build cannot compile a recursive function
+    // that lands in the same file as a long process.
     function automatic longint gcd(input longint a, input longint b);
-        return (b == 0) ? a : gcd(b, a % b);
+        longint rest;
+        while (b != 0) begin
+            rest = a % b;
+            a = b;
+            b = rest;
+        end
+        return a;
     endfunction
 
     // The first command of the sweep sets the phase of its data byte's sampling edge to clk. Every
@@ -2605,6 +2634,363 @@
         resets_alone();
     endtask
 
+    // Kernel record after a pixel tile's load
+
+    // Each pixel tile is loaded at the full rate with the weight stream idle. Its kernel record, the
+    // case's own taps, and its program follow, with the kernel header offered from the edge `delay`
+    // cycles after the edge where the last load beat moved. With other_taps, a kernel record of
+    // other taps and then the case's own are offered while the tile's last layer is computed, so the
+    // first must be held until that layer ends.
+    localparam int KERNEL_TAKE_LIMIT = 2000;
+
+    task automatic kernel_after_load_tile(input int tile, input int delay, input bit other_taps);
+        longint offered;
+        longint taken;
+        longint waited;
+        logic [7:0] status;
+
+        @(negedge clk);
+        load_stop = (tile + 1) * load_beats_per_tile;
+        wgt_stop = tile_wgt_end[tile];
+        load_enable = 1;
+        waited = 0;
+        while (tile_load_count <= tile) begin
+            @(negedge clk);
+            waited++;
+            if (waited > pass_limit(1)) begin
+                check_failed($sformatf("load of pixel tile %0d not taken after %0d cycles", tile, waited));
+                finish_bench();
+            end
+        end
+        if (cycle > tile_load_end[tile] + delay - 1) begin
+            check_failed($sformatf("kernel record after the load of pixel tile %0d: edge N+%0d already passed", tile, delay));
+            finish_bench();
+        end
+        while (cycle < tile_load_end[tile] + delay - 1) begin
+            @(negedge clk);
+        end
+
+        // The case's stream opens with the kernel record, so later tiles get a copy of it first
+        if (tile > 0) begin
+            for (int i = 0; i < 5; i++) begin
+                wgt_extra[i] = wgt_memory[i];
+            end
+            wgt_extra_next = 0;
+            wgt_extra_count = 5;
+        end
+        wgt_enable = 1;
+        offered = tile_load_end[tile] + delay;
+        taken = -1;
+        waited = 0;
+        while (wgt_case_taken < wgt_stop || wgt_extra_next < wgt_extra_count || wgt_valid === 1'b1) begin
+            @(posedge clk);
+            if (taken < 0 && wgt_valid === 1'b1 && wgt_ready === 1'b1) begin
+                taken = cycle;
+            end
+            waited++;
+            if (waited > KERNEL_TAKE_LIMIT) begin
+                ring_read(ADDR_STATUS, status);
+                check_failed($sformatf("kernel record and program offered from edge N+%0d after the last load beat of pixel tile %0d (edge N): header %s, %0d of %0d program beats taken by edge N+%0d, wgt_ready %b, STATUS %h",
+                                       delay, tile, (taken < 0) ? "not taken" : $sformatf("taken on N+%0d", taken - tile_load_end[tile]),
+                                       wgt_case_taken - (tile > 0 ? tile_wgt_end[tile - 1] : 0),
+                                       wgt_stop - (tile > 0 ? tile_wgt_end[tile - 1] : 0), cycle - tile_load_end[tile],
+                                       wgt_ready, status));
+                finish_bench();
+            end
+        end
+        if (taken < offered) begin
+            check_failed($sformatf("kernel header of pixel tile %0d taken on edge N+%0d, offered from N+%0d", tile,
+                                   taken - tile_load_end[tile], delay));
+        end
+
+        // Other taps while the last layer runs, then the case's own again
+        if (other_taps) begin
+            repeat (30) @(posedge clk);
+            if (res_index != tile * RESULT_BEATS_PER_TILE) begin
+                check_failed($sformatf("pixel tile %0d ended before a kernel record could be sent during its last layer", tile));
+                finish_bench();
+            end
+            @(negedge clk);
+            wgt_extra[0] = {1'b0, 64'h0000_0000_0000_0001};
+            for (int i = 1; i < 5; i++) begin
+                wgt_extra[i] = {1'(i == 4), $urandom, $urandom};
+            end
+            for (int i = 0; i < 5; i++) begin
+                wgt_extra[5 + i] = wgt_memory[i];
+            end
+            wgt_extra_next = 0;
+            wgt_extra_count = 10;
+        end
+
+        waited = 0;
+        while (res_index < (tile + 1) * RESULT_BEATS_PER_TILE || wgt_extra_next < wgt_extra_count) begin
+            @(posedge clk);
+            waited++;
+            if (waited > pass_limit(1)) begin
+                ring_read(ADDR_STATUS, status);
+                check_failed($sformatf("pixel tile %0d with its kernel record offered from edge N+%0d: %0d of %0d result beats after %0d cycles, STATUS %h",
+                                       tile, delay, res_index - tile * RESULT_BEATS_PER_TILE, RESULT_BEATS_PER_TILE,
+                                       waited, status));
+                finish_bench();
+            end
+        end
+        @(negedge clk);
+        wgt_enable = 0;
+        wgt_extra_count = 0;
+        wgt_extra_next = 0;
+        $display("check: kernel record offered from edge N+%0d after the load of pixel tile %0d, taken on N+%0d, %0d result beats matched%s",
+                 delay, tile, taken - tile_load_end[tile], RESULT_BEATS_PER_TILE,
+                 other_taps ? ", other taps held through its last layer" : "");
+    endtask
+
+    // The delays run from the report's N+5 to N+300, with a few under 5
+    task automatic scenario_kernel_after_load();
+        int delays [10] = '{5, 6, 300, 7, 2, 40, 9, 3, 16, 64};
+        int trial;
+        int saved_load_gap;
+        int saved_wgt_gap;
+        if (error_case || wgt_memory[0][3:0] != 4'd1 || wgt_memory[4][64] !== 1'b1) begin
+            check_failed({"case ", case_name, " needs a kernel record first and no error"});
+            finish_bench();
+        end
+        saved_load_gap = load_gap_pct;
+        saved_wgt_gap = wgt_gap_pct;
+        load_gap_pct = 0;
+        wgt_gap_pct = 0;
+        configure(info_memory[3][7:0]);
+        restart(1);
+        trial = 0;
+        while (trial < $size(delays)) begin
+            start_pass(tile_count);
+            load_enable = 0;
+            wgt_enable = 0;
+            for (int tile = 0; tile < tile_count; tile++) begin
+                kernel_after_load_tile(tile, delays[trial % $size(delays)], tile > 0 && trial % 4 == 1);
+                trial++;
+            end
+            wait_pass_done(pass_limit(tile_count), $sformatf("pass of case %s with each kernel record after the load", case_name));
+        end
+        load_gap_pct = saved_load_gap;
+        wgt_gap_pct = saved_wgt_gap;
+    endtask
+
+    // Both resets from a state that power-up can leave
+
+    // A bad start shows first at the readies. Once the core reset has acted, no ready may rise until
+    // the ring node's own synchronizer has let the ring reset go, since the replay cannot land before.
+    bit boot_watch = 0;
+    bit boot_core_reset = 0;
+    bit boot_opened = 0;
+    string boot_label = "";
+
+    always @(posedge clk) begin : boot_monitor
+        if (boot_watch && !core_sync_2) begin
+            boot_core_reset = 1;
+        end
+        if (boot_watch && boot_core_reset && !boot_opened && (load_ready === 1'b1 || wgt_ready === 1'b1)
+            && (ring_rst_n !== 1'b1 || !ring_sync_2)) begin
+            boot_opened = 1;
+            check_failed($sformatf("%s: load_ready %b and wgt_ready %b before the ring reset has ended (ring_rst_n %b), so before the ring node's replay",
+                                   boot_label, load_ready, wgt_ready, ring_rst_n));
+        end
+    end
+
+    // Waits for a ring_clk rise from which the rise `ahead` cycles later comes `phase_ps` after a clk
+    // rise. With a negative phase, any rise does and the phase is returned.
+    task automatic wait_ring_phase(input longint phase_ps, input int ahead, output longint phase);
+        longint ring_ps;
+        longint bound;
+        realtime now;
+        ring_ps = time_ps(RING_PERIOD_NS);
+        bound = clk_period_ps / gcd(ring_ps, clk_period_ps) + 1;
+        for (longint waited = 0; waited <= bound; waited++) begin
+            @(posedge ring_clk);
+            now = $realtime;
+            phase = clk_phase(time_ps(now) + ahead * ring_ps);
+            if (phase_ps < 0 || phase == phase_ps) begin
+                return;
+            end
+        end
+        check_failed($sformatf("no ring_clk edge %0d ps after a clk rise in %0d ring_clk cycles", phase_ps, bound));
+        finish_bench();
+    endtask
+
+    // One start from both resets. First the ring node's configuration sender is brought to the state
+    // under test by a frame (none if its header is 0). With `held`, rst_n falls first and the frame
+    // is written while the core is in reset, so the request stays up with the frame's data until the
+    // ring reset. Otherwise the frame is written with the core running, and both resets fall
+    // together `flight` ring cycles after its data byte is sampled (2 or more, so that the frame's
+    // echo is out first). ring_rst_n falls 1.9 ns before the ring edge R1, which comes `phase_ps`
+    // after a clk rise. rst_n rises at mid-cycle `core_cycles` cycles after the first clk rise after
+    // the fall, and ring_rst_n 0.5 ns after the ring edge `ring_cycles` cycles after R1.
+    task automatic boot_trial(input logic [7:0] header, input logic [7:0] data, input bit held, input int flight,
+                              input longint phase_ps, input int core_cycles, input int ring_cycles, input string what);
+        logic [7:0] status;
+        logic [7:0] value;
+        longint phase;
+        realtime ring_edge;
+        realtime core_rise;
+        realtime ring_rise;
+        int reads;
+        int errors_before;
+        string label;
+
+        errors_before = error_count;
+        stop_senders();
+        wait_senders_idle(4000, {"senders before ", what});
+        @(negedge clk);
+        pass_active = 0;
+        res_armed = 0;
+        load_blocked = 0;
+        frame_header[0] = header;
+        frame_data[0] = data;
+
+        // Sender state
+        if (held) begin
+            @(posedge clk);
+            #(period_ns * 0.5);
+            rst_n = 1'b0;
+            while (core_sync_2 !== 1'b0) begin
+                @(posedge clk);
+            end
+            if (header != 8'h00) begin
+                ring_send(1);
+            end
+            ring_idle(4);
+            wait_ring_phase(phase_ps, 1, phase);
+        end else begin
+            wait_ring_phase(phase_ps, 2 + flight, phase);
+            if (header != 8'h00) begin
+                fork
+                    ring_send(1);
+                join_none
+            end
+            repeat (1 + flight) @(posedge ring_clk);
+        end
+
+        // Both resets
+        @(negedge ring_clk);
+        #(0.1);
+        ring_rst_n = 1'b0;
+        rst_n = 1'b0;
+        ring_edge = $realtime + 1.9;
+
+        // The ring reset drops what the node held, and a clear waiting there with it
+        clear_waits_reset = 0;
+        abort_clear_due = 0;
+        label = what;
+        boot_label = what;
+        boot_opened = 0;
+        boot_core_reset = 0;
+        boot_watch = 1;
+        fork
+            begin
+                queue_junk(2, 2);
+                load_extra_taken = 0;
+                wgt_extra_taken = 0;
+            end
+            begin
+                @(posedge clk);
+                repeat (core_cycles) @(posedge clk);
+                #(period_ns * 0.5);
+                rst_n = 1'b1;
+                core_rise = $realtime;
+                core_release_cycle = cycle;
+                load_first_taken = 0;
+                wgt_first_taken = 0;
+            end
+            begin
+                @(posedge ring_clk);
+                repeat (ring_cycles) @(posedge ring_clk);
+                #(0.5);
+                ring_rst_n = 1'b1;
+                ring_rise = $realtime;
+                ring_release_time = ring_rise;
+                ctrl_model = 8'h00;
+            end
+        join
+        label = $sformatf("%s: R1 %0d ps after a clk rise, rst_n up %0.2f ns and ring_rst_n up %0.2f ns after R1",
+                          what, phase, core_rise - ring_edge, ring_rise - ring_edge);
+        boot_label = label;
+
+        // Start-up steps 3 and 4
+        while ($realtime < ring_rise + 4 * RING_PERIOD_NS) begin
+            @(posedge ring_clk);
+        end
+        reads = 0;
+        forever begin
+            ring_read(ADDR_STATUS, status);
+            reads++;
+            if (status[6] === 1'b1 && status[5] === 1'b0) begin
+                break;
+            end
+            if (reads >= 64) begin
+                check_failed($sformatf("%s: STATUS still %h after %0d reads", label, status, reads));
+                finish_bench();
+            end
+            ring_idle(4);
+        end
+        boot_watch = 0;
+        if (status !== (STATUS_CURRENT | STATUS_DISCARDING | STATUS_ABORT)) begin
+            check_failed($sformatf("%s: STATUS %h once config_wait fell, expected %h as after power-up", label, status,
+                                   STATUS_CURRENT | STATUS_DISCARDING | STATUS_ABORT));
+        end
+        ring_read(ADDR_CTRL, value);
+        if (value !== 8'h00) begin
+            check_failed($sformatf("%s: CTRL %h after both resets, expected 00", label, value));
+        end
+        wait_senders_idle(4000, {"discarding state after ", what});
+        check_count_settled({"after ", what});
+        $display("start %s: readies %s, STATUS %h, CTRL %h: %s", label, boot_opened ? "open early" : "low until the replay",
+                 status, value, (error_count > errors_before) ? "mismatch" : "ok");
+        restart(1);
+    endtask
+
+    // The report's start first: a restart held in the ring node, the ring edge R1 1.5 ns after a clk
+    // rise, and both resets at their least widths, rst_n first. Then the other command bits, the
+    // other order, a CTRL change, commands in flight and a few random starts.
+    localparam logic [7:0] WRITE_COMMAND = {1'b1, 3'd0, ADDR_COMMAND};
+    localparam logic [7:0] WRITE_CTRL = {1'b1, 3'd0, ADDR_CTRL};
+
+    localparam int BOOT_TRIALS = 13;
+
+    task automatic scenario_power_up_order();
+        longint report_phase;
+        logic [7:0] header;
+        logic [7:0] data;
+        bit held;
+        int pick;
+        report_phase = 1500 % clk_period_ps;
+
+        // Every start can give several errors, and the run goes on to list them all
+        error_limit = error_count + ERROR_LIMIT + 12 * BOOT_TRIALS;
+        boot_trial(WRITE_COMMAND, COMMAND_RESTART, 1, 0, report_phase, 4, 4, "restart held, rst_n first");
+        boot_trial(WRITE_COMMAND, COMMAND_RESTART | COMMAND_CLEAR, 1, 0, report_phase, 4, 4,
+                   "restart and clear_status held, rst_n first");
+        boot_trial(WRITE_COMMAND, COMMAND_CLEAR, 1, 0, report_phase, 4, 4, "clear_status held, rst_n first");
+        boot_trial(WRITE_COMMAND, COMMAND_RESTART, 1, 0, report_phase, 28, 4, "restart held, ring_rst_n first");
+        boot_trial(WRITE_CTRL, 8'h01, 1, 0, -1, 4, 4, "CTRL change held, rst_n first");
+        boot_trial(8'h00, 8'h00, 0, 0, -1, 4, 4, "nothing held, both together");
+        for (int flight = 2; flight <= 5; flight++) begin
+            boot_trial(WRITE_COMMAND, COMMAND_RESTART, 0, flight, -1, 4, 4,
+                       $sformatf("restart %0d ring cycles in flight, both together", flight));
+        end
+        for (int trial = 0; trial < 3; trial++) begin
+            pick = $urandom_range(3);
+            header = (pick == 0) ? WRITE_CTRL : WRITE_COMMAND;
+            data = (pick == 0) ? 8'h01 : 8'(pick);
+            held = $urandom_range(1);
+            boot_trial(header, data, held, 2 + $urandom_range(3), $urandom_range(clk_period_ps - 1), 4 + $urandom_range(24),
+                       4 + $urandom_range(2), $sformatf("random start %0d (%s %h %s)", trial,
+                       (pick == 0) ? "CTRL" : "COMMAND", data, held ? "held" : "in flight"));
+        end
+        error_limit = error_count + ERROR_LIMIT;
+        $display("check: %0d starts from both resets", BOOT_TRIALS);
+        configure(info_memory[3][7:0]);
+        restart(1);
+        run_pass(tile_count, 0, {"pass of case ", case_name, " after the starts from both resets"});
+    endtask
+
     // Test dispatch
 
     task automatic run_test(input string name);
@@ -2628,6 +3014,8 @@
             "errors": scenario_errors();
             "tile_count": scenario_tile_count();
             "command_reset": scenario_command_reset();
+            "kernel_after_load": scenario_kernel_after_load();
+            "power_up_order": scenario_power_up_order();
             default: begin
                 check_failed({"unknown test ", name});
             end
@@ -2639,7 +3027,10 @@
     initial begin : main
         int gap_pct;
         int stall_pct;
-        string next_test;
+        string tests [2];
+        string cases [2];
+        string ordinals [2];
+        int test_total;
 
         foreach (tile_wgt_end[i]) begin
             tile_wgt_end[i] = 0;
@@ -2668,25 +3059,34 @@
         wgt_gap_pct = gap_pct;
         res_stall_pct = stall_pct;
 
-        run_test(test_name);
-        check_case_status();
-        check_count_settled("at the end of the test");
-
         // With +test2 a second test follows on the same block, on the case of +test2_case if given.
         // It starts only once the first test has passed, so that a failure is charged to one test.
-        if ($value$plusargs("test2=%s", next_test)) begin
-            if (error_count > 0) begin
-                finish_bench();
-            end
-            $display("check: test %s passed, case %s", test_name, case_name);
-            test_name = next_test;
-            if ($value$plusargs("test2_case=%s", case_name)) begin
-                read_case(case_name);
+        // The dispatch has one call site, because each call of it is compiled as a copy.
+        ordinals = '{"first", "second"};
+        tests[0] = test_name;
+        cases[0] = "";
+        cases[1] = "";
+        test_total = 1;
+        if ($value$plusargs("test2=%s", tests[1])) begin
+            void'($value$plusargs("test2_case=%s", cases[1]));
+            test_total = 2;
+        end
+        for (int index = 0; index < test_total; index++) begin
+            if (index > 0) begin
+                if (error_count > 0) begin
+                    finish_bench();
+                end
+                $display("check: test %s passed, case %s", test_name, case_name);
+                test_name = tests[index];
+                if (cases[index] != "") begin
+                    case_name = cases[index];
+                    read_case(case_name);
+                end
+                $display("run: %s test %s, case %s", ordinals[index], test_name, case_name);
             end
-            $display("run: second test %s, case %s", test_name, case_name);
             run_test(test_name);
             check_case_status();
-            check_count_settled("at the end of the second test");
+            check_count_settled((index == 0) ? "at the end of the test" : {"at the end of the ", ordinals[index], " test"});
         end
         finish_bench();
     end
