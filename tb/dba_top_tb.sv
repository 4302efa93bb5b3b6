// Self-checking top-level testbench of dba_top
`timescale 1ns / 1ps

module dba_top_tb;

    // We replay a case of the reference model through the three streams and the register ring, and check
    // every result beat in order. Monitors watch the valid/ready rules, the resets and the ring answers in
    // every run, and the scenario chosen by +test adds resets, framing errors or the throughput figures.

    localparam int LOAD_DEPTH = 4096;
    localparam int WGT_DEPTH = 16384;
    localparam int RES_DEPTH = 4096;
    localparam int INFO_DEPTH = 16;
    localparam int TILE_DEPTH = 64;
    localparam int EXTRA_DEPTH = 16;
    localparam int RESULT_BEATS_PER_TILE = 64;
    localparam int LANES_PER_TILE = 16;
    localparam int SCAN_CHAINS = 17;
    localparam int ERROR_LIMIT = 8;
    localparam int RELEASE_QUIET_EDGES = 6;
    localparam real RING_PERIOD_NS = 4.0;

    // Ring registers and STATUS bits
    localparam logic [3:0] ADDR_CTRL = 4'd0;
    localparam logic [3:0] ADDR_COMMAND = 4'd1;
    localparam logic [3:0] ADDR_STATUS = 4'd2;
    localparam logic [7:0] COMMAND_RESTART = 8'h01;
    localparam logic [7:0] COMMAND_CLEAR = 8'h02;
    localparam logic [7:0] STATUS_ABORT = 8'h01;
    localparam logic [7:0] STATUS_DISCARDING = 8'h02;
    localparam logic [7:0] STATUS_LOAD_ERROR = 8'h04;
    localparam logic [7:0] STATUS_RECORD_ERROR = 8'h08;
    localparam logic [7:0] STATUS_BUSY = 8'h10;
    localparam logic [7:0] STATUS_CONFIG_WAIT = 8'h20;

    // Clocks, resets and test inputs
    real period_ns = 0.889;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    wire [SCAN_CHAINS-1:0] scan_out;

    // Streams
    logic load_valid = 1'b0;
    wire load_ready;
    logic [127:0] load_data = '0;
    logic load_last = 1'b0;
    logic wgt_valid = 1'b0;
    wire wgt_ready;
    logic [63:0] wgt_data = '0;
    logic wgt_last = 1'b0;
    wire res_valid;
    logic res_ready = 1'b0;
    wire [127:0] res_data;
    wire res_last;

    // Register ring
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = '0;
    wire ring_out_valid;
    wire [7:0] ring_out_data;

    dba_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .load_valid     (load_valid),
        .load_ready     (load_ready),
        .load_data      (load_data),
        .load_last      (load_last),
        .wgt_valid      (wgt_valid),
        .wgt_ready      (wgt_ready),
        .wgt_data       (wgt_data),
        .wgt_last       (wgt_last),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_last       (res_last),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Case data
    logic [128:0] load_memory [0:LOAD_DEPTH-1];
    logic [64:0] wgt_memory [0:WGT_DEPTH-1];
    logic [128:0] res_memory [0:RES_DEPTH-1];
    logic [31:0] info_memory [0:INFO_DEPTH-1];
    string case_folder = "tests/cases";
    string case_name = "smoke";
    string second_case_name = "smoke";
    string third_case_name = "smoke";
    string test_name = "basic";
    int seed = 1;
    int tile_count = 0;
    int load_beats_per_tile = 0;
    int tile_wgt_end [0:TILE_DEPTH-1];
    int tile_estimate [0:TILE_DEPTH-1];
    bit error_case = 0;
    int long_record_start = -1;
    int long_record_end = -1;

    // Bench state
    longint cycle = 0;
    int error_count = 0;
    int load_gap_pct = 0;
    int wgt_gap_pct = 0;
    int res_stall_pct = 0;
    logic [7:0] ctrl_model = 8'h00;

    // Synchronizer models and check windows
    logic core_sync_1 = 1'b0;
    logic core_sync_2 = 1'b0;
    int core_release_age = 0;
    bit core_checks_on = 0;
    logic ring_sync_1 = 1'b0;
    logic ring_sync_2 = 1'b0;
    int ring_reset_age = 0;
    bit ring_checks_on = 0;
    bit ring_master_busy = 0;
    bit ring_grace = 0;
    realtime ring_release_time = 0;
    longint core_release_cycle = 0;
    longint load_first_taken = 0;
    longint wgt_first_taken = 0;

    // Load sender
    bit load_enable = 0;
    int load_next = 0;
    int load_stop = 0;
    logic [128:0] load_extra [0:EXTRA_DEPTH-1];
    int load_extra_count = 0;
    int load_extra_next = 0;
    bit load_current_case = 0;
    int load_current_index = 0;
    int load_case_taken = 0;
    int load_extra_taken = 0;
    longint last_case_load_cycle = 0;
    bit last_case_load_last = 0;
    longint load_offer_cycle = 0;
    bit load_blocked = 0;

    // Weight sender
    bit wgt_enable = 0;
    int wgt_next = 0;
    int wgt_stop = 0;
    logic [64:0] wgt_extra [0:EXTRA_DEPTH-1];
    int wgt_extra_count = 0;
    int wgt_extra_next = 0;
    bit wgt_current_case = 0;
    int wgt_current_index = 0;
    int wgt_case_taken = 0;
    int wgt_extra_taken = 0;

    // Result receiver
    bit pass_active = 0;
    bit res_armed = 0;
    int res_index = 0;
    int res_stop = 0;
    bit res_drop_allowed = 0;
    bit res_hold_pending = 0;
    logic [127:0] res_held_data = '0;
    logic res_held_last = 1'b0;
    int tile_load_count = 0;
    int tile_res_count = 0;
    longint tile_load_end [0:TILE_DEPTH-1];
    longint tile_res_start [0:TILE_DEPTH-1];
    longint pass_first_load_cycle = 0;
    longint pass_last_res_cycle = 0;
    realtime pass_first_load_time = 0;
    realtime pass_last_res_time = 0;

    // Ring master frames
    localparam int FRAME_DEPTH = 8;
    logic [7:0] frame_header [0:FRAME_DEPTH-1];
    logic [7:0] frame_data [0:FRAME_DEPTH-1];
    logic [7:0] frame_reply [0:FRAME_DEPTH-1];

    // Reporting

    function automatic void finish_bench();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, case %s, test %s", error_count, case_name, test_name);
            $error("dba_top bench failed");
        end
        $finish;
    endfunction

    function automatic void check_failed(input string message);
        error_count++;
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        if (error_count >= ERROR_LIMIT) begin
            finish_bench();
        end
    endfunction

    // Clocks

    initial begin : clock_core
        realtime high_time;
        realtime low_time;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.889;
        end
        high_time = $rtoi(period_ns * 500.0) / 1000.0;
        low_time = period_ns - high_time;
        forever begin
            #(low_time);
            clk = 1'b1;
            #(high_time);
            clk = 1'b0;
        end
    end

    // Unrelated phase to clk
    initial begin : clock_ring
        #(1.357);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    end

    // Watchdog
    initial begin : watchdog
        longint limit_ns;
        if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
            limit_ns = 400000;
        end
        #(limit_ns * 1.0);
        check_failed($sformatf("watchdog: no end after %0d ns", limit_ns));
        finish_bench();
    end

    // Core reset synchronizer model

    // Pre-edge values are read at every edge: core_sync_2 low means the block was in reset during the
    // cycle that ends at this edge.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        core_sync_1 <= rst_n;
        core_sync_2 <= core_sync_1;
        if (!core_sync_2) begin
            core_release_age <= 0;
        end else if (core_release_age < 1000) begin
            core_release_age <= core_release_age + 1;
        end
    end

    function automatic bit core_quiet();
        return !core_sync_2 || (core_release_age < RELEASE_QUIET_EDGES);
    endfunction

    // Outputs change only just after a clk edge

    // Sampled a quarter period after the edge and again a quarter period before the next one; the
    // bench moves rst_n at mid-cycle, so a ready that falls with the raw reset shows here.
    always @(posedge clk) begin : output_stability
        logic [2:0] early;
        logic [2:0] late;
        #(period_ns * 0.25);
        early = {load_ready, wgt_ready, res_valid};
        #(period_ns * 0.5);
        late = {load_ready, wgt_ready, res_valid};
        if (core_checks_on) begin
            if ($isunknown(early) || $isunknown(late)) begin
                check_failed($sformatf("unknown handshake output: load_ready, wgt_ready, res_valid = %b then %b",
                                       early, late));
            end else if (early !== late) begin
                check_failed($sformatf("load_ready, wgt_ready, res_valid changed between clk edges: %b then %b",
                                       early, late));
            end
        end
    end

    // Load sender and monitor

    always @(posedge clk) begin : load_sender
        bit taken;
        taken = core_checks_on && (load_valid === 1'b1) && (load_ready === 1'b1);

        if (taken) begin
            if (core_quiet()) begin
                check_failed($sformatf("load beat taken while the block is in reset or before the replay (%0d edges after release)",
                                       core_release_age));
            end
            if (load_first_taken == 0) begin
                load_first_taken = cycle;
            end
            if (load_current_case) begin
                if (pass_active && !error_case) begin
                    if (load_current_index != load_case_taken) begin
                        check_failed($sformatf("load beat %0d taken, expected %0d", load_current_index, load_case_taken));
                    end
                    if (load_case_taken > 0 && cycle - last_case_load_cycle < 4) begin
                        check_failed($sformatf("load beats %0d cycles apart, at most one every four cycles allowed",
                                               cycle - last_case_load_cycle));
                    end

                    // Offered within the four cycles, so the load's rate of one beat every four cycles applies
                    if (load_case_taken > 0 && !last_case_load_last && load_offer_cycle <= last_case_load_cycle + 3
                        && cycle != last_case_load_cycle + 4) begin
                        check_failed($sformatf("load beat %0d offered from cycle %0d taken %0d cycles after the beat before it, expected 4",
                                               load_current_index, load_offer_cycle, cycle - last_case_load_cycle));
                    end
                    if (load_blocked) begin
                        check_failed($sformatf("load beat %0d taken before the last result beat of the pixel tile before it",
                                               load_current_index));
                    end
                    if (load_case_taken == 0) begin
                        pass_first_load_cycle = cycle;
                        pass_first_load_time = $realtime;
                    end
                    if (load_last === 1'b1 && tile_load_count < TILE_DEPTH) begin
                        tile_load_end[tile_load_count] = cycle;
                        tile_load_count++;
                        load_blocked = 1;
                    end
                end
                last_case_load_cycle = cycle;
                last_case_load_last = load_last;
                load_case_taken++;
            end else begin
                load_extra_taken++;
            end
        end

        if (load_valid === 1'b1 && !taken) begin
            load_valid <= 1'b1;
        end else if (load_extra_next < load_extra_count) begin
            load_valid <= 1'b1;
            load_data <= load_extra[load_extra_next][127:0];
            load_last <= load_extra[load_extra_next][128];
            load_current_case <= 1'b0;
            load_extra_next++;
        end else if (load_enable && load_next < load_stop && $urandom_range(99) >= load_gap_pct) begin
            load_valid <= 1'b1;
            load_data <= load_memory[load_next][127:0];
            load_last <= load_memory[load_next][128];
            load_current_case <= 1'b1;
            load_current_index <= load_next;
            load_offer_cycle = cycle;
            load_next++;
        end else begin
            load_valid <= 1'b0;
        end
    end

    // Weight sender and monitor

    always @(posedge clk) begin : wgt_sender
        bit taken;
        taken = core_checks_on && (wgt_valid === 1'b1) && (wgt_ready === 1'b1);

        if (taken) begin
            if (core_quiet()) begin
                check_failed($sformatf("weight beat taken while the block is in reset or before the replay (%0d edges after release)",
                                       core_release_age));
            end
            if (wgt_first_taken == 0) begin
                wgt_first_taken = cycle;
            end
            if (wgt_current_case) begin
                if (pass_active && wgt_current_index != wgt_case_taken) begin
                    check_failed($sformatf("weight beat %0d taken, expected %0d", wgt_current_index, wgt_case_taken));
                end
                wgt_case_taken++;
            end else begin
                wgt_extra_taken++;
            end
        end

        if (wgt_valid === 1'b1 && !taken) begin
            wgt_valid <= 1'b1;
        end else if (wgt_extra_next < wgt_extra_count) begin
            wgt_valid <= 1'b1;
            wgt_data <= wgt_extra[wgt_extra_next][63:0];
            wgt_last <= wgt_extra[wgt_extra_next][64];
            wgt_current_case <= 1'b0;
            wgt_extra_next++;
        end else if (wgt_enable && wgt_next < wgt_stop && $urandom_range(99) >= wgt_gap_pct) begin
            wgt_valid <= 1'b1;
            wgt_data <= wgt_memory[wgt_next][63:0];
            wgt_last <= wgt_memory[wgt_next][64];
            wgt_current_case <= 1'b1;
            wgt_current_index <= wgt_next;
            wgt_next++;
        end else begin
            wgt_valid <= 1'b0;
        end
    end

    // Result receiver and checker

    always @(posedge clk) begin : result_checker
        logic [128:0] expected;

        if (core_checks_on && res_valid === 1'b1 && res_ready === 1'b1) begin
            if (!core_sync_2) begin
                check_failed("result beat taken while the block is in reset");
            end else if (!res_armed || res_index >= res_stop) begin
                check_failed($sformatf("unexpected result beat: data %h last %b", res_data, res_last));
            end else begin
                expected = res_memory[res_index];
                if (res_data !== expected[127:0] || res_last !== expected[128]) begin
                    check_failed($sformatf("result beat %0d (pixel tile %0d, row %0d, columns %0d-%0d): got last %b data %h, expected last %b data %h",
                                           res_index, res_index / RESULT_BEATS_PER_TILE,
                                           (res_index % RESULT_BEATS_PER_TILE) / 4, 8 * (res_index % 4),
                                           8 * (res_index % 4) + 7, res_last, res_data, expected[128],
                                           expected[127:0]));
                end
                if (res_index % RESULT_BEATS_PER_TILE == 0 && tile_res_count < TILE_DEPTH) begin
                    tile_res_start[tile_res_count] = cycle;
                    tile_res_count++;
                end
                if (expected[128]) begin
                    load_blocked = 0;
                end
                pass_last_res_cycle = cycle;
                pass_last_res_time = $realtime;
                res_index++;
            end
        end

        // A beat offered and not taken stays as it is, except where a reset or restart drops it
        if (res_hold_pending && core_sync_2 && !res_drop_allowed) begin
            if (res_valid !== 1'b1 || res_data !== res_held_data || res_last !== res_held_last) begin
                check_failed($sformatf("result beat changed before it was taken: valid %b last %b data %h, held last %b data %h",
                                       res_valid, res_last, res_data, res_held_last, res_held_data));
            end
        end
        res_hold_pending = core_checks_on && (res_valid === 1'b1) && (res_ready !== 1'b1);
        res_held_data = res_data;
        res_held_last = res_last;

        res_ready <= core_checks_on && ($urandom_range(99) >= res_stall_pct);
    end

    // Ring reset synchronizer model and idle monitor

    always @(posedge ring_clk) begin : ring_monitor
        if (ring_checks_on) begin
            if (ring_reset_age >= 2) begin
                if (ring_out_valid !== 1'b0) begin
                    check_failed($sformatf("ring_out_valid is %b during a ring reset", ring_out_valid));
                end
            end else if (!ring_master_busy && !ring_grace && ring_out_valid !== 1'b0) begin
                check_failed($sformatf("ring_out_valid is %b with no frame in flight (data %h)", ring_out_valid,
                                       ring_out_data));
            end
        end
        if (!ring_sync_2) begin
            ring_reset_age = ring_reset_age + 1;
        end else begin
            ring_reset_age = 0;
        end
        ring_sync_1 <= ring_rst_n;
        ring_sync_2 <= ring_sync_1;
    end

    // Case files

    task automatic read_case(input string name);
        string folder;
        int handle;
        int start;
        int tile;
        int estimate;
        logic [63:0] header;
        int cin;
        int groups;

        folder = {case_folder, "/", name, "/"};
        foreach (info_memory[i]) begin
            info_memory[i] = 32'hffff_ffff;
        end
        handle = $fopen({folder, "info.hex"}, "r");
        if (handle == 0) begin
            check_failed({"missing case files: ", folder, "info.hex"});
            finish_bench();
        end
        $fclose(handle);
        $readmemh({folder, "info.hex"}, info_memory);
        $readmemh({folder, "load.hex"}, load_memory);
        $readmemh({folder, "wgt.hex"}, wgt_memory);
        $readmemh({folder, "res.hex"}, res_memory);

        // An error case ends in discarding with no result beats
        tile_count = info_memory[4];
        error_case = (info_memory[5] != 0);
        if (info_memory[0] > LOAD_DEPTH || info_memory[1] > WGT_DEPTH || info_memory[2] > RES_DEPTH
            || tile_count < 1 || tile_count > TILE_DEPTH || info_memory[0] % tile_count != 0
            || info_memory[2] != (error_case ? 0 : tile_count * RESULT_BEATS_PER_TILE)) begin
            check_failed($sformatf("case %s: bad info.hex (%0d load, %0d weight, %0d result beats, %0d tiles)", name,
                                   info_memory[0], info_memory[1], info_memory[2], tile_count));
            finish_bench();
        end
        load_beats_per_tile = info_memory[0] / tile_count;
        if ($isunknown(load_memory[info_memory[0] - 1]) || $isunknown(wgt_memory[info_memory[1] - 1])
            || (!error_case && $isunknown(res_memory[info_memory[2] - 1]))) begin
            check_failed($sformatf("case %s: a hex file is shorter than info.hex says", name));
            finish_bench();
        end

        // Records: pixel tile ends and compute estimates
        start = 0;
        tile = 0;
        estimate = 0;
        long_record_start = -1;
        for (int i = 0; i < info_memory[1]; i++) begin
            if (wgt_memory[i][64]) begin
                header = wgt_memory[start][63:0];
                if (header[3:0] == 4'd2) begin
                    cin = int'(header[9:6]) + 1;
                    groups = (int'(header[13:10]) + 4) / 4;
                    if (header[5:4] == 2'd0) begin
                        estimate += 16 * groups * cin * 9 + 64;
                    end else begin
                        estimate += 16 * 25 + 64;
                    end
                    if (long_record_start < 0 && i - start >= 12) begin
                        long_record_start = start;
                        long_record_end = i;
                    end
                    if (header[24] && tile < TILE_DEPTH) begin
                        tile_wgt_end[tile] = i + 1;
                        tile_estimate[tile] = estimate;
                        tile++;
                        estimate = 0;
                    end
                end
                start = i + 1;
            end
        end
        if (error_case) begin
            tile_wgt_end[tile_count - 1] = info_memory[1];
            tile_estimate[tile_count - 1] = estimate;
        end else if (tile != tile_count || tile_wgt_end[tile_count - 1] != info_memory[1]) begin
            check_failed($sformatf("case %s: weight stream holds %0d programs for %0d pixel tiles", name, tile,
                                   tile_count));
            finish_bench();
        end
        $display("case %s: %0d pixel tiles, %0d load, %0d weight and %0d result beats, CTRL %0d, status bits %h",
                 name, tile_count, info_memory[0], info_memory[1], info_memory[2], info_memory[3],
                 info_memory[5]);
    endtask

    // Ring master

    // Frames go out back to back. The master drives and samples at falling edges, away from the node's
    // rising edges: byte m, driven at falling edge m, is taken at the next rising edge and leaves two
    // cycles later, at falling edge m + 2. Every other falling edge must show ring_out_valid low.
    task automatic ring_send(input int count);
        int bytes;
        int m;
        int frame;
        logic [7:0] header;
        logic [7:0] data;
        logic [7:0] expected;
        logic write;
        logic [2:0] hop;
        logic [3:0] addr;

        bytes = 2 * count;
        ring_master_busy = 1;
        for (int j = 0; j < bytes + 3; j++) begin
            @(negedge ring_clk);
            m = j - 2;
            if (m >= 0 && m < bytes) begin
                frame = m / 2;
                header = frame_header[frame];
                data = frame_data[frame];
                write = header[7];
                hop = header[6:4];
                addr = header[3:0];
                if (ring_out_valid !== 1'b1) begin
                    check_failed($sformatf("ring frame %h %h: byte %0d missing two cycles after it entered",
                                           header, data, m % 2));
                end else if (m % 2 == 0) begin
                    expected = (hop == 3'd0) ? {write, 3'd7, addr} : {write, hop - 3'd1, addr};
                    if (ring_out_data !== expected) begin
                        check_failed($sformatf("ring frame %h %h: header left as %h, expected %h", header, data,
                                               ring_out_data, expected));
                    end
                end else begin
                    frame_reply[frame] = ring_out_data;
                    if (hop != 3'd0) begin
                        expected = data;
                    end else if (addr == ADDR_CTRL) begin
                        if (write) begin
                            ctrl_model = {7'd0, data[0]};
                        end
                        expected = ctrl_model;
                    end else if (addr == ADDR_STATUS) begin
                        expected = ring_out_data;
                    end else if (addr == ADDR_COMMAND && write && ring_out_data === data) begin
                        expected = data;
                    end else begin
                        expected = 8'h00;
                    end
                    if (ring_out_data !== expected || $isunknown(ring_out_data)) begin
                        check_failed($sformatf("ring frame %h %h: data left as %h, expected %h", header, data,
                                               ring_out_data, expected));
                    end
                end
            end else if (ring_out_valid !== 1'b0) begin
                check_failed($sformatf("ring_out_valid is %b %0d cycles after frame start (frames %0d)",
                                       ring_out_valid, j, count));
            end
            if (j < bytes) begin
                ring_in_valid = 1'b1;
                ring_in_data = (j % 2 == 0) ? frame_header[j / 2] : frame_data[j / 2];
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data = 8'h00;
            end
        end
        ring_master_busy = 0;
    endtask

    task automatic ring_read(input logic [3:0] addr, output logic [7:0] value);
        frame_header[0] = {1'b0, 3'd0, addr};
        frame_data[0] = 8'h00;
        ring_send(1);
        value = frame_reply[0];
    endtask

    task automatic ring_write(input logic [3:0] addr, input logic [7:0] value);
        frame_header[0] = {1'b1, 3'd0, addr};
        frame_data[0] = value;
        ring_send(1);
    endtask

    task automatic ring_idle(input int count);
        repeat (count) @(posedge ring_clk);
    endtask

    // The replay after a ring reset lands within 16 ring_clk cycles of the release
    task automatic wait_replay_window();
        while ($realtime < ring_release_time + 16.0 * RING_PERIOD_NS) begin
            @(posedge ring_clk);
        end
    endtask

    // Polls STATUS until (STATUS & mask) == value
    task automatic wait_status(input logic [7:0] mask, input logic [7:0] value, input string what,
                               output logic [7:0] status);
        for (int attempt = 0; attempt < 64; attempt++) begin
            ring_read(ADDR_STATUS, status);
            if ((status & mask) === value) begin
                return;
            end
            ring_idle(4);
        end
        check_failed($sformatf("STATUS never showed %s: last read %h, wanted %h under mask %h", what, status, value,
                               mask));
        finish_bench();
    endtask

    task automatic check_ctrl(input logic [7:0] expected, input string when);
        logic [7:0] value;
        ring_read(ADDR_CTRL, value);
        if (value !== expected) begin
            check_failed($sformatf("CTRL read %h %s, expected %h", value, when, expected));
        end else begin
            $display("check: CTRL reads %h %s", value, when);
        end
    endtask

    // Registers, pass-through and back-to-back frames
    task automatic check_ring_frames();
        logic [7:0] value;
        frame_header[0] = {1'b1, 3'd0, ADDR_CTRL};
        frame_data[0] = {7'h55, ctrl_model[0]};
        frame_header[1] = {1'b0, 3'd0, ADDR_CTRL};
        frame_data[1] = 8'ha5;
        frame_header[2] = {1'b1, 3'd3, ADDR_CTRL};
        frame_data[2] = {7'h2a, ~ctrl_model[0]};
        frame_header[3] = {1'b0, 3'd0, 4'd9};
        frame_data[3] = 8'h3c;
        ring_send(4);
        frame_header[0] = {1'b1, 3'd0, 4'd5};
        frame_data[0] = 8'hff;
        frame_header[1] = {1'b0, 3'd0, 4'd5};
        frame_data[1] = 8'h00;
        frame_header[2] = {1'b0, 3'd0, ADDR_COMMAND};
        frame_data[2] = 8'h00;
        frame_header[3] = {1'b0, 3'd7, 4'd15};
        frame_data[3] = 8'h81;
        ring_send(4);
        ring_read(ADDR_CTRL, value);
        $display("check: ring frames back to back, pass-through with hop, unused addresses and CTRL bits read 0");
    endtask

    // Senders

    task automatic queue_junk(input int load_beats, input int wgt_beats);
        logic [63:0] value;
        @(negedge clk);
        load_extra_count = 0;
        load_extra_next = 0;
        wgt_extra_count = 0;
        wgt_extra_next = 0;
        for (int i = 0; i < load_beats; i++) begin
            load_extra[i] = {1'($urandom_range(1)), $urandom, $urandom, $urandom, $urandom};
        end
        for (int i = 0; i < wgt_beats; i++) begin
            value = {$urandom, $urandom};
            // Headers that would parse: a kernel record, or a 16-to-16 layer
            value[3:0] = (i % 2 == 0) ? 4'd2 : 4'd1;
            value[24] = 1'b1;
            wgt_extra[i] = {1'(i % 3 == 2), value};
        end
        load_extra_count = load_beats;
        wgt_extra_count = wgt_beats;
    endtask

    task automatic stop_senders();
        @(negedge clk);
        load_enable = 0;
        wgt_enable = 0;
    endtask

    task automatic wait_senders_idle(input int limit, input string what);
        int waited;
        waited = 0;
        while (load_valid === 1'b1 || wgt_valid === 1'b1 || load_extra_next < load_extra_count
               || wgt_extra_next < wgt_extra_count) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                check_failed($sformatf("%s: beats not taken after %0d cycles (load_valid %b, wgt_valid %b, result beat %0d)",
                                       what, limit, load_valid, wgt_valid, res_index));
                finish_bench();
            end
        end
        @(negedge clk);
        load_extra_count = 0;
        load_extra_next = 0;
        wgt_extra_count = 0;
        wgt_extra_next = 0;
    endtask

    // Passes over the case

    function automatic int pass_limit(input int tiles);
        int total;
        total = 4000;
        for (int t = 0; t < tiles; t++) begin
            total += 2 * tile_estimate[t] + 12 * load_beats_per_tile + 8 * RESULT_BEATS_PER_TILE;
        end
        return total;
    endfunction

    task automatic start_pass(input int tiles);
        @(negedge clk);
        load_next = 0;
        load_stop = tiles * load_beats_per_tile;
        wgt_next = 0;
        wgt_stop = tile_wgt_end[tiles - 1];
        res_index = 0;
        res_stop = error_case ? 0 : tiles * RESULT_BEATS_PER_TILE;
        load_case_taken = 0;
        wgt_case_taken = 0;
        tile_load_count = 0;
        tile_res_count = 0;
        load_blocked = 0;
        res_drop_allowed = 0;
        res_armed = 1;
        pass_active = 1;
        load_enable = 1;
        wgt_enable = 1;
    endtask

    function automatic bit pass_done();
        return load_case_taken == load_stop && wgt_case_taken == wgt_stop && res_index == res_stop;
    endfunction

    task automatic wait_pass_done(input int limit, input string what);
        int waited;
        logic [7:0] status;
        waited = 0;
        while (!pass_done()) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                ring_read(ADDR_STATUS, status);
                check_failed($sformatf("%s: no end after %0d cycles: load %0d/%0d, weights %0d/%0d, results %0d/%0d, STATUS %h",
                                       what, limit, load_case_taken, load_stop, wgt_case_taken, wgt_stop, res_index,
                                       res_stop, status));
                finish_bench();
            end
        end
        @(negedge clk);
        load_enable = 0;
        wgt_enable = 0;
        pass_active = 0;
        res_armed = 0;
        if (error_case) begin
            $display("check: %s, all %0d load and %0d weight beats taken, no result beat", what, load_stop, wgt_stop);
        end else begin
            $display("check: %s, %0d pixel tiles, %0d result beats matched, cycles %0d to %0d", what, res_stop / 64,
                     res_stop, pass_first_load_cycle, pass_last_res_cycle);
        end
    endtask

    // STATUS.busy between the first load beat and the first result beat of pixel tile 0
    task automatic check_busy();
        logic [7:0] status;
        int waited;
        waited = 0;
        while (tile_load_count == 0 && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        ring_idle(20);
        if (res_index == 0) begin
            ring_read(ADDR_STATUS, status);
            if (res_index == 0) begin
                if ((status & (STATUS_BUSY | STATUS_DISCARDING | STATUS_CONFIG_WAIT)) !== STATUS_BUSY) begin
                    check_failed($sformatf("STATUS %h while pixel tile 0 is computed, expected busy alone", status));
                end else begin
                    $display("check: STATUS.busy during compute (STATUS %h)", status);
                end
            end
        end
    endtask

    task automatic run_pass(input int tiles, input bit busy, input string what);
        start_pass(tiles);
        if (busy) begin
            check_busy();
        end
        wait_pass_done(pass_limit(tiles), what);
    endtask

    // With no gap, the first load beat is offered from the first cycle after the last result beat
    task automatic run_pass_at_once(input int tiles, input string what);
        int saved_gap;
        saved_gap = load_gap_pct;
        load_gap_pct = 0;
        run_pass(tiles, 0, what);
        load_gap_pct = saved_gap;
    endtask

    // Resets

    // rst_n falls at mid-cycle. The senders keep offering beats until the reset has acted inside, so that
    // a beat is held across it, and junk beats follow so that one is offered in the first cycle after
    // the release. With both, ring_rst_n falls at the same time and rises after rst_n.
    task automatic assert_core_reset(input int load_junk, input int wgt_junk, input bit both = 0);
        @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b0;
        if (both) begin
            ring_rst_n = 1'b0;
        end
        while (core_sync_2 !== 1'b0) begin
            @(posedge clk);
        end
        @(negedge clk);
        load_enable = 0;
        wgt_enable = 0;
        pass_active = 0;
        res_armed = 0;
        load_blocked = 0;
        queue_junk(load_junk, wgt_junk);
        load_extra_taken = 0;
        wgt_extra_taken = 0;
        repeat (both ? 24 : 6) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        core_release_cycle = cycle;
        load_first_taken = 0;
        wgt_first_taken = 0;
        repeat (3) @(posedge clk);
        if (load_valid !== 1'b1 || wgt_valid !== 1'b1) begin
            check_failed("no beat offered in the first cycle after the core reset");
        end
        if (both) begin
            release_ring_reset();
            check_ctrl(8'h00, "in the first allowed cycle after both resets");
        end
    endtask

    // STATUS read back to back from the release of a core reset alone. The core reports config_wait
    // until the ring node's replay has landed, and that takes a status crossing each way, so a read
    // every other ring cycle must see it rise and then fall.
    task automatic watch_config_wait();
        bit seen;
        int reads;
        int first;
        seen = 0;
        reads = 0;
        first = 0;
        for (int frame = 0; frame < FRAME_DEPTH; frame++) begin
            frame_header[frame] = {1'b0, 3'd0, ADDR_STATUS};
            frame_data[frame] = 8'h00;
        end
        for (int batch = 0; batch < 12; batch++) begin
            ring_send(FRAME_DEPTH);
            for (int frame = 0; frame < FRAME_DEPTH; frame++) begin
                reads++;
                if (frame_reply[frame][5]) begin
                    if (!seen) begin
                        first = reads;
                    end
                    seen = 1;
                end else if (seen) begin
                    $display("check: STATUS.config_wait read as 1 after the core reset in back-to-back reads %0d to %0d (then %h)",
                             first, reads - 1, frame_reply[frame]);
                    return;
                end
            end
        end
        check_failed($sformatf("STATUS.config_wait %s in %0d back-to-back reads after a core reset",
                               seen ? "never cleared" : "never read as 1", reads));
    endtask

    // Releases ring_rst_n and waits out the 4 ring_clk cycles: the master's next byte is driven at the
    // falling edge after the fourth rising edge that follows the rise, 16.9 ns after it.
    task automatic release_ring_reset();
        @(posedge ring_clk);
        #(1.1);
        ring_rst_n = 1'b1;
        ring_release_time = $realtime;
        ctrl_model = 8'h00;
        repeat (4) @(posedge ring_clk);
    endtask

    // After a core reset: replay, discarding, CTRL kept
    task automatic recover_after_core_reset(input string when);
        logic [7:0] status;

        wait_status(STATUS_ABORT | STATUS_DISCARDING | STATUS_CONFIG_WAIT, STATUS_ABORT | STATUS_DISCARDING,
                    {"abort and discarding after the replay ", when}, status);
        $display("check: replay landed %s, STATUS %h", when, status);
        wait_senders_idle(4000, {"discarding state ", when});
        $display("check: beats offered from the first cycle after the release were taken %0d (load) and %0d (weights) cycles after it",
                 load_first_taken - core_release_cycle, wgt_first_taken - core_release_cycle);
        $display("check: discarding state took %0d load and %0d weight junk beats and dropped them",
                 load_extra_taken, wgt_extra_taken);
        check_ctrl(ctrl_model, when);
    endtask

    task automatic restart(input bit clear);
        logic [7:0] status;
        ring_write(ADDR_COMMAND, clear ? (COMMAND_RESTART | COMMAND_CLEAR) : COMMAND_RESTART);
        if (clear) begin
            wait_status(8'hff, 8'h00, "a clear status after restart", status);
        end else begin
            wait_status(STATUS_DISCARDING | STATUS_CONFIG_WAIT, 8'h00, "no discarding after restart", status);
        end
        $display("check: restart%s landed, STATUS %h", clear ? " and clear_status" : "", status);
    endtask

    // Power-up

    task automatic power_up();
        logic [7:0] value;

        // Both resets together, then release at unrelated times
        repeat (6) @(posedge ring_clk);
        core_checks_on = 1;
        ring_checks_on = 1;
        queue_junk(2, 2);
        @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        core_release_cycle = cycle;
        load_first_taken = 0;
        wgt_first_taken = 0;
        release_ring_reset();
        ring_read(ADDR_CTRL, value);
        if (value !== 8'h00) begin
            check_failed($sformatf("CTRL read %h after power-up, expected 00", value));
        end
        $display("check: ring frame in the first allowed cycle after ring_rst_n taken and answered");
        recover_after_core_reset("after power-up");
        queue_junk(1 + $urandom_range(3), 1 + $urandom_range(3));
        wait_senders_idle(4000, "discarding state after power-up");
        $display("check: discarding state took %0d load and %0d weight junk beats in all", load_extra_taken,
                 wgt_extra_taken);

        // A second core reset while the readies are high
        assert_core_reset(1, 1);
        watch_config_wait();
        recover_after_core_reset("after a core reset in the discarding state");
        check_ring_frames();
    endtask

    task automatic configure(input logic [7:0] ctrl_value);
        ring_write(ADDR_CTRL, ctrl_value);
        check_ctrl(ctrl_value, "after the write");
    endtask

    // Scenarios

    // With +wgt_after=N the weight stream, kernel record first, starts after load beat N
    task automatic scenario_basic();
        int delay_beats;
        configure(info_memory[3][7:0]);
        restart(1);
        if (!$value$plusargs("wgt_after=%d", delay_beats)) begin
            delay_beats = 0;
        end
        start_pass(tile_count);
        if (delay_beats > 0) begin
            @(negedge clk);
            wgt_enable = 0;
            while (load_case_taken < delay_beats) begin
                @(negedge clk);
            end
            wgt_enable = 1;
            $display("check: weight stream started after load beat %0d", load_case_taken);
        end
        check_busy();
        wait_pass_done(pass_limit(tile_count), {"pass of case ", case_name});
    endtask

    task automatic scenario_workload();
        longint latency_0;
        longint latency_1;
        longint layers_0;
        longint layers_1;
        longint layer_cycles;

        load_gap_pct = 0;
        wgt_gap_pct = 0;
        res_stall_pct = 0;
        configure(info_memory[3][7:0]);
        restart(1);
        run_pass(tile_count, 0, {"sustained pass of case ", case_name});

        for (int t = 0; t < tile_count; t++) begin
            $display("pixel tile %0d: last load beat at cycle %0d, first result beat at %0d, %0d cycles", t,
                     tile_load_end[t], tile_res_start[t], tile_res_start[t] - tile_load_end[t]);
        end
        latency_0 = tile_res_start[0] - tile_load_end[0];
        latency_1 = tile_res_start[1] - tile_load_end[1];
        layers_0 = longint'(info_memory[6]);
        layers_1 = longint'(info_memory[7]);
        if (tile_count < 2 || layers_0 == layers_1) begin
            check_failed("workload case needs two pixel tiles with different counts of 16-to-16 layers");
        end else begin
            layer_cycles = (latency_1 - latency_0) / (layers_1 - layers_0);
            $display("FIGURE layer_cycles %0d", layer_cycles);
        end
        $display("FIGURE lanes %0d", LANES_PER_TILE);
        $display("FIGURE cycles %0d", pass_last_res_cycle - pass_first_load_cycle);
        $display("FIGURE workload_start_ns %0d", $rtoi(pass_first_load_time));
        $display("FIGURE workload_end_ns %0d", $rtoi(pass_last_res_time));
    endtask

    // Core reset in mid-load, mid-record or mid-result of a pass over the first pixel tiles
    task automatic core_reset_during_pass(input string where, input int tiles);
        int waited;
        int saved_load_gap;
        int saved_wgt_gap;

        start_pass(tiles);
        waited = 0;
        forever begin
            @(negedge clk);
            waited++;
            if (waited > pass_limit(tiles)) begin
                check_failed({"no point for a core reset in ", where});
                finish_bench();
            end
            if (where == "mid-load" && load_case_taken >= load_beats_per_tile / 3) begin
                break;
            end
            if (where == "mid-record" && long_record_start >= 0 && wgt_current_case
                && wgt_current_index > long_record_start + 2 && wgt_current_index < long_record_end - 6) begin
                break;
            end
            if (where == "mid-result" && res_index >= 20) begin
                break;
            end
        end
        saved_load_gap = load_gap_pct;
        saved_wgt_gap = wgt_gap_pct;
        load_gap_pct = 0;
        wgt_gap_pct = 0;
        $display("check: core reset in %s: load beat %0d, weight beat %0d, result beat %0d taken", where,
                 load_case_taken, wgt_case_taken, res_index);

        assert_core_reset(2, 2);
        load_gap_pct = saved_load_gap;
        wgt_gap_pct = saved_wgt_gap;
        if (where == "mid-record") begin
            if (!wgt_current_case || wgt_current_index <= long_record_start
                || wgt_current_index >= long_record_end) begin
                check_failed("no beat of the record held across the core reset");
            end else begin
                $display("check: weight beat %0d of the record at beats %0d to %0d held across the core reset",
                         wgt_current_index, long_record_start, long_record_end);
            end
        end
        watch_config_wait();
        recover_after_core_reset({"after a core reset in ", where});
        restart(1);
    endtask

    task automatic scenario_core_reset(input string where);
        configure(info_memory[3][7:0]);
        restart(1);
        core_reset_during_pass(where, tile_count);
        run_pass(tile_count, 0, {"pass after a core reset in ", where});
    endtask

    task automatic wait_first_load_done(input int tiles);
        int waited;
        waited = 0;
        while (tile_load_count == 0 && waited < pass_limit(tiles)) begin
            @(posedge clk);
            waited++;
        end
    endtask

    // Ring reset in mid-frame while a pixel tile is computed
    task automatic ring_reset_mid_frame();
        ring_master_busy = 1;
        ring_grace = 1;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b1, 3'd0, ADDR_CTRL};
        @(negedge ring_clk);
        ring_in_data = 8'h01;
        #(1.0);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        repeat (7) @(posedge ring_clk);
        ring_master_busy = 0;
        ring_grace = 0;
        release_ring_reset();
        check_ctrl(8'h00, "in the first allowed cycle after a ring reset");
        $display("check: ring reset in mid-frame, ring_out_valid low during it, frame answered in the first allowed cycle");
    endtask

    // Ring reset between pixel tiles with CTRL.separate_x set. Loads are offered from the end of the
    // replay window, and they must already be y alone, so a late replay shows as a load error.
    task automatic ring_reset_between_tiles();
        if (info_memory[3] != 0) begin
            check_failed({"case ", case_name, " sets CTRL"});
            finish_bench();
        end
        configure(8'h01);
        ring_idle(24);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        release_ring_reset();
        wait_replay_window();
        run_pass_at_once(tile_count, "pass offered 16 ring_clk cycles after a ring reset that returned CTRL to 0");
        check_ctrl(8'h00, "after the ring reset between pixel tiles");
    endtask

    task automatic scenario_ring_reset();
        configure(info_memory[3][7:0]);
        restart(1);
        start_pass(tile_count);
        wait_first_load_done(tile_count);
        ring_reset_mid_frame();
        wait_pass_done(pass_limit(tile_count), "pass with a ring reset during compute");
        wait_replay_window();
        if (info_memory[3] != 0) begin
            configure(info_memory[3][7:0]);
        end
        run_pass_at_once(tile_count, "pass after the ring reset");
        ring_reset_between_tiles();

        // Both resets together in mid-load act as power-up
        start_pass(tile_count);
        while (load_case_taken < load_beats_per_tile / 2) begin
            @(negedge clk);
        end
        assert_core_reset(2, 2, 1);
        recover_after_core_reset("after both resets together");
        configure(info_memory[3][7:0]);
        restart(1);
        run_pass(tile_count, 0, "pass after both resets together");
    endtask

    // CTRL through a write during a pixel tile, a core reset and a ring reset. The first case sets
    // separate_x and the second does not.
    task automatic scenario_config();
        if (info_memory[3] != 1) begin
            check_failed({"case ", case_name, " does not set CTRL.separate_x"});
            finish_bench();
        end
        configure(8'h01);
        restart(1);
        run_pass(tile_count, 1, "pass with separate x");

        // A core reset keeps CTRL
        core_reset_during_pass("mid-load", 1);
        run_pass(1, 0, "pass with separate x after a core reset");

        // Two writes during a pixel tile: the tile keeps separate x and the next load is y alone
        start_pass(1);
        wait_first_load_done(1);
        frame_header[0] = {1'b1, 3'd0, ADDR_CTRL};
        frame_data[0] = 8'h01;
        frame_header[1] = {1'b1, 3'd0, ADDR_CTRL};
        frame_data[1] = 8'h00;
        ring_send(2);
        wait_pass_done(pass_limit(1), "pass with separate x across a CTRL write of 0");
        read_case(second_case_name);
        if (info_memory[3] != 0) begin
            check_failed({"case ", second_case_name, " sets CTRL"});
            finish_bench();
        end
        run_pass_at_once(1, {"pass of case ", second_case_name, " after the CTRL write (x0 = y)"});

        // A ring reset returns CTRL to 0 in the core too
        read_case(case_name);
        configure(8'h01);
        start_pass(1);
        wait_first_load_done(1);
        ring_reset_mid_frame();
        wait_pass_done(pass_limit(1), "pass with separate x across a ring reset");
        wait_replay_window();
        read_case(second_case_name);
        run_pass_at_once(tile_count, {"pass of case ", second_case_name, " after the ring reset (x0 = y)"});
    endtask

    // A kernel record sent while pixel tile 0 is computed must wait for the tile's last layer. We send
    // other taps and then the case's own kernel again, so tile 0 goes wrong if the first is taken early
    // and tile 1 goes wrong if the second is lost.
    task automatic scenario_kernel_hold();
        int waited;
        if (tile_count < 2 || wgt_memory[0][3:0] != 4'd1 || wgt_memory[4][64] !== 1'b1) begin
            check_failed({"case ", case_name, " needs two pixel tiles and a kernel record first"});
            finish_bench();
        end
        configure(info_memory[3][7:0]);
        restart(1);
        start_pass(tile_count);
        wgt_stop = tile_wgt_end[0];
        waited = 0;
        while ((wgt_case_taken < wgt_stop || tile_load_count == 0) && waited < pass_limit(1)) begin
            @(posedge clk);
            waited++;
        end
        repeat (30) @(posedge clk);
        if (res_index != 0) begin
            check_failed("pixel tile 0 ended before the kernel record could be sent during it");
        end

        @(negedge clk);
        wgt_extra[0] = {1'b0, 64'h0000_0000_0000_0001};
        for (int i = 1; i < 5; i++) begin
            wgt_extra[i] = {1'(i == 4), $urandom, $urandom};
        end
        for (int i = 0; i < 5; i++) begin
            wgt_extra[5 + i] = wgt_memory[i];
        end
        wgt_extra_next = 0;
        wgt_extra_count = 10;
        wait_senders_idle(pass_limit(1), "kernel records during pixel tile 0");
        $display("check: other taps sent during pixel tile 0 were taken after result beat %0d", res_index);
        @(negedge clk);
        wgt_stop = tile_wgt_end[tile_count - 1];
        wait_pass_done(pass_limit(tile_count), "pass with kernel records sent during pixel tile 0");
    endtask

    // A case from the model that ends in a framing error, then a restart
    task automatic run_error_case(input string name);
        read_case(name);
        if (!error_case) begin
            check_failed({"case ", name, " is not an error case"});
            finish_bench();
        end
        configure(info_memory[3][7:0]);
        restart(1);
        run_pass(tile_count, 0, {"error case ", name});
        check_case_status();
        restart(1);
    endtask

    // Framing errors, a bad header and a restart in mid-compute
    task automatic scenario_errors();
        logic [7:0] status;
        logic [63:0] header;
        int waited;

        configure(info_memory[3][7:0]);
        restart(1);
        run_pass(tile_count, 0, {"pass of case ", case_name});

        // Kernel record with wgt_last on its third beat
        @(negedge clk);
        wgt_extra[0] = {1'b0, 64'h0000_0000_0000_0001};
        wgt_extra[1] = {1'b0, 64'h0102_0304_0506_0708};
        wgt_extra[2] = {1'b1, 64'h1112_1314_1516_1718};
        wgt_extra_next = 0;
        wgt_extra_count = 3;
        wait_senders_idle(2000, "short kernel record");
        wait_status(STATUS_RECORD_ERROR | STATUS_DISCARDING | STATUS_LOAD_ERROR,
                    STATUS_RECORD_ERROR | STATUS_DISCARDING, "record_error and discarding after a short record",
                    status);
        $display("check: wrong wgt_last sets record_error and discarding, STATUS %h", status);
        queue_junk(3, 3);
        wait_senders_idle(2000, "discarding after a record error");
        restart(0);
        wait_status(STATUS_RECORD_ERROR, STATUS_RECORD_ERROR, "record_error kept by restart", status);
        ring_write(ADDR_COMMAND, COMMAND_CLEAR);
        wait_status(8'hff, 8'h00, "a clear status", status);
        $display("check: record_error sticky across restart, cleared by clear_status");

        // Layer header with the reserved residual code
        @(negedge clk);
        header = 64'h0;
        header[3:0] = 4'd2;
        header[16:15] = 2'd3;
        header[21:17] = 5'd7;
        wgt_extra[0] = {1'b0, header};
        wgt_extra_next = 0;
        wgt_extra_count = 1;
        wait_senders_idle(2000, "bad layer header");
        wait_status(STATUS_RECORD_ERROR | STATUS_DISCARDING, STATUS_RECORD_ERROR | STATUS_DISCARDING,
                    "record_error after a reserved residual code", status);
        $display("check: reserved residual code sets record_error, STATUS %h", status);
        queue_junk(2, 2);
        wait_senders_idle(2000, "discarding after a bad header");
        restart(1);

        // Restart while pixel tile 0 is computed
        start_pass(1);
        wait_first_load_done(1);
        stop_senders();
        wait_senders_idle(pass_limit(1), "senders before a restart");
        res_drop_allowed = 1;
        restart(1);
        @(negedge clk);
        pass_active = 0;
        res_armed = 0;
        res_drop_allowed = 0;
        $display("check: restart in mid-compute ended pixel tile 0 after %0d of its result beats", res_index);
        run_pass(tile_count, 0, "pass after a restart in mid-compute");

        // Restart in mid-result drops res_valid
        start_pass(1);
        waited = 0;
        while (res_index < 16 && waited < pass_limit(1)) begin
            @(posedge clk);
            waited++;
        end
        stop_senders();
        res_drop_allowed = 1;
        restart(1);
        @(negedge clk);
        pass_active = 0;
        res_armed = 0;
        res_drop_allowed = 0;
        $display("check: restart in mid-result ended pixel tile 0 after %0d of its result beats", res_index);
        ring_idle(8);
        run_pass(tile_count, 0, "pass after a restart in mid-result");
        check_case_status();

        // Error cases of the model, then the first case again
        run_error_case(second_case_name);
        run_error_case(third_case_name);
        read_case(case_name);
        configure(info_memory[3][7:0]);
        run_pass(tile_count, 0, {"pass of case ", case_name, " after the error cases"});
    endtask

    // End of a case: STATUS bits 3:1 as the model expects, and nothing else but busy in an error case
    task automatic check_case_status();
        logic [7:0] status;
        logic [7:0] mask;
        mask = error_case ? ~STATUS_BUSY : 8'hff;
        ring_idle(16);
        wait_status(mask, info_memory[5][7:0], "the expected bits at the end of the case", status);
        $display("check: STATUS %h at the end of the case", status);
    endtask

    // Main sequence

    initial begin : main
        int gap_pct;
        int stall_pct;

        foreach (tile_wgt_end[i]) begin
            tile_wgt_end[i] = 0;
            tile_estimate[i] = 0;
            tile_load_end[i] = 0;
            tile_res_start[i] = 0;
        end
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("case2=%s", second_case_name));
        void'($value$plusargs("case3=%s", third_case_name));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        gap_pct = 10 + $urandom_range(30);
        stall_pct = 10 + $urandom_range(40);
        void'($value$plusargs("gap=%d", gap_pct));
        void'($value$plusargs("stall=%d", stall_pct));
        $display("run: case %s, test %s, seed %0d, load and weight gaps %0d%%, result stalls %0d%%", case_name,
                 test_name, seed, gap_pct, stall_pct);
        read_case(case_name);

        power_up();
        load_gap_pct = gap_pct;
        wgt_gap_pct = gap_pct;
        res_stall_pct = stall_pct;

        case (test_name)
            "basic": scenario_basic();
            "workload": scenario_workload();
            "reset_load": scenario_core_reset("mid-load");
            "reset_record": scenario_core_reset("mid-record");
            "reset_result": scenario_core_reset("mid-result");
            "ring_reset": scenario_ring_reset();
            "config": scenario_config();
            "kernel_hold": scenario_kernel_hold();
            "errors": scenario_errors();
            default: begin
                check_failed({"unknown test ", test_name});
            end
        endcase

        check_case_status();
        finish_bench();
    end

endmodule
