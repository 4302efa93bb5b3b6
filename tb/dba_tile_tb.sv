// Self-checking testbench of dba_tile alone
`timescale 1ns / 1ps

module dba_tile_tb;

    localparam int CHANNELS = 4;
    localparam int PIXELS = 4;
    localparam int LANES = CHANNELS * PIXELS;
    localparam int MAX_LATENCY = 9;
    localparam int MIN_GROUP_CYCLES = 9;
    localparam int ERROR_LIMIT = 8;
    localparam int ACC_MAX = 8388607;
    localparam int ACC_MIN = -8388608;
    localparam int SMALL_ACC = 1024;
    localparam int SATURATE_COMBINATIONS = 2 * LANES;

    // Group kinds
    localparam int KIND_RANDOM = 0;
    localparam int KIND_SATURATE = 1;

    // Result flags kept with each group
    localparam int FLAG_RELU_ZERO = 0;
    localparam int FLAG_SATURATE_HIGH = 1;
    localparam int FLAG_SATURATE_LOW = 2;
    localparam int FLAG_SHIFT_ZERO = 3;
    localparam int FLAG_SHIFT_MAX = 4;
    localparam int FLAG_RESIDUAL = 5;
    localparam int FLAG_BUBBLE = 6;
    localparam int FLAG_COUNT = 7;

    // Clock and ports
    real period_ns = 0.889;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [1:0] scan_in = 2'b00;
    wire [1:0] scan_out;
    logic op_valid = 1'b0;
    logic op_first = 1'b0;
    logic op_last = 1'b0;
    logic [47:0] op_data = '0;
    logic [31:0] wt_data = '0;
    logic [47:0] cfg_scale = '0;
    logic [4:0] cfg_shift = '0;
    logic cfg_relu = 1'b0;
    logic cfg_rsd_en = 1'b0;
    logic rsd_valid = 1'b0;
    logic [47:0] rsd_data = '0;
    wire out_valid;
    wire [47:0] out_data;

    dba_tile dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .op_valid   (op_valid),
        .op_first   (op_first),
        .op_last    (op_last),
        .op_data    (op_data),
        .wt_data    (wt_data),
        .cfg_scale  (cfg_scale),
        .cfg_shift  (cfg_shift),
        .cfg_relu   (cfg_relu),
        .cfg_rsd_en (cfg_rsd_en),
        .rsd_valid  (rsd_valid),
        .rsd_data   (rsd_data),
        .out_valid  (out_valid),
        .out_data   (out_data)
    );

    // Run settings
    string test_name = "random";
    string vector_folder = "tests/tile";
    int seed = 1;
    int traffic_cycles = 30000;
    int reset_min_gap = 400;
    int reset_max_gap = 1400;

    // Bench state
    int cycle = 0;
    int error_count = 0;
    int latency = 0;
    bit [1:0] reset_history = 2'b00;
    bit traffic_done = 0;
    bit vector_mode = 0;
    int first_tap_cycle = -1;
    realtime first_tap_time = 0;
    int last_result_cycle = 0;
    realtime last_result_time = 0;

    // Reporting

    function automatic void finish_bench();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, seed %0d", error_count, seed);
            $error("dba_tile bench failed");
        end
        $finish;
    endfunction

    function automatic void check_failed(input string message);
        error_count++;
        $display("ERROR at cycle %0d: %s", cycle, message);
        if (error_count >= ERROR_LIMIT) begin
            finish_bench();
        end
    endfunction

    // Random numbers
    // An own generator keeps a seed's stimulus the same in every simulator.
    longint unsigned random_state = 64'h9e3779b97f4a7c15;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_range(input int low, input int high);
        int unsigned span;
        span = high - low + 1;
        return low + int'(random_word() % span);
    endfunction

    function automatic bit chance(input int percent);
        return random_range(0, 99) < percent;
    endfunction

    function automatic int random_sign();
        return chance(50) ? 1 : -1;
    endfunction

    function automatic logic [11:0] random_sample();
        int pick;
        pick = random_range(0, 9);
        if (pick == 0) begin
            return 12'h800;
        end else if (pick == 1) begin
            return 12'h7ff;
        end
        return 12'(random_word());
    endfunction

    function automatic logic [7:0] random_weight();
        int pick;
        pick = random_range(0, 9);
        if (pick == 0) begin
            return 8'h80;
        end else if (pick == 1) begin
            return 8'h7f;
        end
        return 8'(random_word());
    endfunction

    function automatic logic [11:0] large_sample(input int sign);
        int value;
        value = (sign > 0) ? random_range(1900, 2047) : -random_range(1900, 2048);
        return 12'(value);
    endfunction

    function automatic logic [7:0] large_weight(input int sign);
        int value;
        value = (sign > 0) ? random_range(110, 127) : -random_range(110, 128);
        return 8'(value);
    endfunction

    function automatic logic [11:0] random_scale();
        int pick;
        pick = random_range(0, 19);
        case (pick)
            0: return 12'h800;
            1: return 12'h7ff;
            2: return 12'h001;
            3: return 12'hfff;
            4: return 12'h000;
            default: return 12'(random_word());
        endcase
    endfunction

    function automatic logic [47:0] random_row();
        logic [47:0] row;
        for (int p = 0; p < PIXELS; p++) begin
            row[12*p +: 12] = random_sample();
        end
        return row;
    endfunction

    function automatic logic [31:0] random_weights();
        logic [31:0] weights;
        for (int j = 0; j < CHANNELS; j++) begin
            weights[8*j +: 8] = random_weight();
        end
        return weights;
    endfunction

    // Reference lanes
    int acc [CHANNELS][PIXELS];
    logic [LANES-1:0] group_positive = '0;
    logic [LANES-1:0] group_negative = '0;
    logic [LANES-1:0] group_from_positive = '0;
    logic [LANES-1:0] group_from_negative = '0;
    logic [47:0] residual_value = '0;
    bit residual_known = 0;
    bit group_bubble = 0;

    function automatic void apply_tap(input logic first, input logic [47:0] samples, input logic [31:0] weights);
        int lane;
        longint product;
        longint sum;
        if (first) begin
            group_positive = '0;
            group_negative = '0;
            group_from_positive = '0;
            group_from_negative = '0;
            group_bubble = 0;
        end
        for (int j = 0; j < CHANNELS; j++) begin
            for (int p = 0; p < PIXELS; p++) begin
                lane = CHANNELS * j + p;
                product = longint'($signed(samples[12*p +: 12])) * longint'($signed(weights[8*j +: 8]));
                sum = longint'(acc[j][p]) + product;
                if (first) begin
                    acc[j][p] = int'(product);
                end else if (sum > ACC_MAX) begin
                    acc[j][p] = ACC_MAX;
                    group_positive[lane] = 1'b1;
                end else if (sum < ACC_MIN) begin
                    acc[j][p] = ACC_MIN;
                    group_negative[lane] = 1'b1;
                end else begin
                    if (acc[j][p] == ACC_MAX && group_positive[lane] && sum != ACC_MAX) begin
                        group_from_positive[lane] = 1'b1;
                    end
                    if (acc[j][p] == ACC_MIN && group_negative[lane] && sum != ACC_MIN) begin
                        group_from_negative[lane] = 1'b1;
                    end
                    acc[j][p] = int'(sum);
                end
            end
        end
    endfunction

    // Requantizer reference
    function automatic logic [11:0] requantize(input int value, input logic [11:0] scale, input logic [4:0] shift,
                                               input logic relu, input logic rsd_en, input logic [11:0] residual,
                                               inout logic [FLAG_COUNT-1:0] flags);
        longint result;
        result = longint'(value) * longint'($signed(scale));
        if (shift != 0) begin
            result = (result + (longint'(1) <<< (shift - 1))) >>> shift;
        end
        if (rsd_en) begin
            result = result + longint'($signed(residual));
        end
        if (relu && result < 0) begin
            result = 0;
            flags[FLAG_RELU_ZERO] = 1'b1;
        end
        if (result > 2047) begin
            result = 2047;
            flags[FLAG_SATURATE_HIGH] = 1'b1;
        end else if (result < -2048) begin
            result = -2048;
            flags[FLAG_SATURATE_LOW] = 1'b1;
        end
        return result[11:0];
    endfunction

    // Expected results, one entry for each group
    typedef struct packed {
        logic [31:0]             last_cycle;
        logic [4*48-1:0]         results;
        logic [LANES-1:0]        positive;
        logic [LANES-1:0]        negative;
        logic [LANES-1:0]        small_from_positive;
        logic [LANES-1:0]        small_from_negative;
        logic [FLAG_COUNT-1:0]   flags;
    } expected_t;

    expected_t expected_queue [$];

    function automatic void finish_group();
        expected_t entry;
        logic [FLAG_COUNT-1:0] flags;
        int lane;
        flags = '0;
        flags[FLAG_SHIFT_ZERO] = (cfg_shift == 5'd0);
        flags[FLAG_SHIFT_MAX] = (cfg_shift == 5'd31);
        flags[FLAG_RESIDUAL] = cfg_rsd_en;
        flags[FLAG_BUBBLE] = group_bubble;
        if (cfg_rsd_en && !residual_known) begin
            check_failed("bench: residual used before it was loaded");
        end
        entry.last_cycle = cycle;
        entry.small_from_positive = '0;
        entry.small_from_negative = '0;
        for (int j = 0; j < CHANNELS; j++) begin
            for (int p = 0; p < PIXELS; p++) begin
                lane = CHANNELS * j + p;
                entry.results[48*j + 12*p +: 12] = requantize(acc[j][p], cfg_scale[12*j +: 12], cfg_shift, cfg_relu,
                                                              cfg_rsd_en, residual_value[12*p +: 12], flags);
                if (acc[j][p] <= SMALL_ACC && acc[j][p] >= -SMALL_ACC) begin
                    entry.small_from_positive[lane] = group_from_positive[lane];
                    entry.small_from_negative[lane] = group_from_negative[lane];
                end
            end
        end
        entry.positive = group_positive;
        entry.negative = group_negative;
        entry.flags = flags;
        expected_queue.push_back(entry);
    endfunction

    // Coverage of checked groups
    logic [LANES-1:0] seen_positive = '0;
    logic [LANES-1:0] seen_negative = '0;
    logic [LANES-1:0] seen_small_from_positive = '0;
    logic [LANES-1:0] seen_small_from_negative = '0;
    int flag_count [FLAG_COUNT];
    int groups_checked = 0;
    int resets_done = 0;
    int resets_in_burst = 0;

    function automatic void count_group(input expected_t entry);
        groups_checked++;
        seen_positive = seen_positive | entry.positive;
        seen_negative = seen_negative | entry.negative;
        seen_small_from_positive = seen_small_from_positive | entry.small_from_positive;
        seen_small_from_negative = seen_small_from_negative | entry.small_from_negative;
        for (int f = 0; f < FLAG_COUNT; f++) begin
            if (entry.flags[f]) begin
                flag_count[f]++;
            end
        end
    endfunction

    // Result check
    // The tile registers rst_n, so a result may still leave in the cycle after the first low edge. From the
    // second low edge on, and after the reset, only taps issued after it may give results.
    function automatic void check_outputs();
        int offset;
        bit expect_valid;
        logic [47:0] expected_data;

        if (cycle < 3) begin
            return;
        end

        if (!reset_history[0] && reset_history[1]) begin
            if (expected_queue.size() != 0) begin
                resets_in_burst++;
            end
            expected_queue.delete();
            return;
        end

        if (!reset_history[1]) begin
            if (out_valid !== 1'b0) begin
                check_failed($sformatf("out_valid is %b during reset", out_valid));
            end
            return;
        end

        // Latency from the first group
        if (latency == 0) begin
            if (out_valid === 1'b1) begin
                if (expected_queue.size() == 0) begin
                    check_failed("out_valid with no group issued");
                    return;
                end
                latency = cycle - int'(expected_queue[0].last_cycle);
                $display("Result latency L = %0d cycles", latency);
                if (latency < 1 || latency > MAX_LATENCY) begin
                    check_failed($sformatf("result latency %0d is outside 1 to %0d", latency, MAX_LATENCY));
                    latency = 0;
                    expected_queue.pop_front();
                    return;
                end
            end else begin
                if (out_valid !== 1'b0) begin
                    check_failed($sformatf("out_valid is %b", out_valid));
                end
                if (expected_queue.size() != 0 && cycle - int'(expected_queue[0].last_cycle) > MAX_LATENCY) begin
                    check_failed("no result within the latency limit");
                    expected_queue.pop_front();
                end
                return;
            end
        end

        // Results at exactly T + L + j
        expect_valid = 0;
        offset = -1;
        if (expected_queue.size() != 0) begin
            offset = cycle - int'(expected_queue[0].last_cycle) - latency;
            expect_valid = (offset >= 0 && offset < CHANNELS);
        end
        if (out_valid !== expect_valid) begin
            check_failed($sformatf("out_valid is %b, expected %b", out_valid, expect_valid));
        end else if (expect_valid) begin
            expected_data = expected_queue[0].results[48*offset +: 48];
            if (out_data !== expected_data) begin
                check_failed($sformatf("channel %0d of the group ended at cycle %0d: out_data %h, expected %h",
                                       offset, expected_queue[0].last_cycle, out_data, expected_data));
            end
        end
        if (offset >= CHANNELS - 1) begin
            count_group(expected_queue[0]);
            expected_queue.pop_front();
            last_result_cycle = cycle;
            last_result_time = $realtime;
        end
    endfunction

    // Random traffic
    // Groups of random length with bubbles, random settings and residuals, and saturating groups that
    // pull one chosen lane back from the limit to a small value, so that a wrong clamp shows in the result.
    // Core resets fall in mid-traffic, with taps offered while they last.
    bit group_active = 0;
    int gap_left = 0;
    int group_kind = KIND_RANDOM;
    int taps_issued = 0;
    int group_span = 0;
    int taps_wanted = 0;
    int bubble_percent = 0;
    int saturate_taps = 0;
    int saturate_count = 0;
    bit pull_back = 0;
    int target_channel = 0;
    int target_pixel = 0;
    int target_value = 0;
    int sample_sign [PIXELS];
    int weight_sign [CHANNELS];
    logic [47:0] next_scale = '0;
    logic [4:0] next_shift = '0;
    logic next_relu = 1'b0;
    logic next_rsd_en = 1'b0;
    bit force_residual = 0;
    int last_group_end = 0;

    // Reset schedule
    int reset_left = 0;
    int reset_due = 0;
    int reset_offset = 0;

    function automatic void choose_settings();
        int pick;
        for (int j = 0; j < CHANNELS; j++) begin
            next_scale[12*j +: 12] = random_scale();
        end
        pick = random_range(0, 19);
        if (pick < 5) begin
            next_shift = 5'd0;
        end else if (pick < 8) begin
            next_shift = 5'd31;
        end else if (pick < 14) begin
            next_shift = 5'(random_range(1, 12));
        end else begin
            next_shift = 5'(random_range(1, 30));
        end
        next_relu = chance(50);
        next_rsd_en = chance(50);

        // Keep the chosen lane visible in its output
        if (group_kind == KIND_SATURATE && pull_back) begin
            pick = random_range(0, 3);
            next_scale[12*target_channel +: 12] = (pick < 2) ? 12'(pick + 1) : -12'(pick - 1);
            next_shift = 5'(random_range(0, 1));
            next_relu = chance(20);
        end
    endfunction

    function automatic void start_group();
        int combination;
        group_active = 1;
        taps_issued = 0;
        group_span = 0;
        case (random_range(0, 3))
            0: bubble_percent = 0;
            1: bubble_percent = 10;
            2: bubble_percent = 25;
            default: bubble_percent = 50;
        endcase

        if (chance(40)) begin
            // Each lane saturates in turn, positive then negative
            group_kind = KIND_SATURATE;
            combination = saturate_count % SATURATE_COMBINATIONS;
            saturate_count++;
            target_channel = (combination % LANES) / PIXELS;
            target_pixel = combination % PIXELS;
            for (int p = 0; p < PIXELS; p++) begin
                sample_sign[p] = random_sign();
            end
            for (int j = 0; j < CHANNELS; j++) begin
                weight_sign[j] = random_sign();
            end
            weight_sign[target_channel] = sample_sign[target_pixel] * ((combination < LANES) ? 1 : -1);
            saturate_taps = random_range(41, 50);
            pull_back = chance(85);
            target_value = random_range(-700, 700);
        end else begin
            group_kind = KIND_RANDOM;
            taps_wanted = random_range(2, 36);
            pull_back = 0;
        end
        choose_settings();
    endfunction

    // One cycle of traffic outside reset
    function automatic void drive_traffic();
        int span_now;
        int remainder;
        int step_sample;
        int step_weight;
        bit tap;
        bit last;

        op_valid = 1'b0;
        op_first = chance(20);
        op_last = chance(20);
        op_data = random_row();
        wt_data = random_weights();

        if (!group_active) begin
            if (gap_left > 0) begin
                gap_left--;
            end else if (!traffic_done) begin
                start_group();
            end
        end

        if (group_active) begin
            span_now = (taps_issued == 0) ? 1 : group_span + 1;
            tap = (taps_issued == 0) || !chance(bubble_percent);
            last = 0;

            if (group_kind == KIND_RANDOM) begin
                if (taps_issued + 1 >= taps_wanted) begin
                    tap = tap && (span_now >= MIN_GROUP_CYCLES);
                    last = 1;
                end
            end else if (taps_issued < saturate_taps) begin
                for (int p = 0; p < PIXELS; p++) begin
                    op_data[12*p +: 12] = chance(80) ? large_sample(sample_sign[p]) : random_sample();
                end
                for (int j = 0; j < CHANNELS; j++) begin
                    wt_data[8*j +: 8] = chance(80) ? large_weight(weight_sign[j]) : random_weight();
                end
                op_data[12*target_pixel +: 12] = large_sample(sample_sign[target_pixel]);
                wt_data[8*target_channel +: 8] = large_weight(weight_sign[target_channel]);
                last = !pull_back && (taps_issued + 1 == saturate_taps);
            end else begin
                // Pull the chosen lane back to target_value exactly
                remainder = target_value - acc[target_channel][target_pixel];
                if (remainder == 0) begin
                    step_sample = random_range(-2048, 2047);
                    step_weight = 0;
                    last = 1;
                end else if (remainder >= 127 || remainder <= -127) begin
                    step_weight = 127;
                    step_sample = remainder / 127;
                    if (step_sample > 2047) begin
                        step_sample = 2047;
                    end else if (step_sample < -2048) begin
                        step_sample = -2048;
                    end
                end else begin
                    step_weight = 1;
                    step_sample = remainder;
                end
                op_data[12*target_pixel +: 12] = 12'(step_sample);
                wt_data[8*target_channel +: 8] = 8'(step_weight);
            end

            if (tap) begin
                op_valid = 1'b1;
                op_first = (taps_issued == 0);
                op_last = last;
                taps_issued++;
                group_span = span_now;
            end else begin
                group_span = span_now;
                group_bubble = 1;
            end

            if (tap && last) begin
                group_active = 0;
                gap_left = chance(50) ? 0 : random_range(1, 4);
                last_group_end = cycle;
            end
        end

        // Settings only in the cycle of op_last
        if (op_valid && op_last) begin
            cfg_scale = next_scale;
            cfg_shift = next_shift;
            cfg_relu = next_relu;
            cfg_rsd_en = next_rsd_en;
        end else begin
            cfg_scale = {random_word(), random_word()};
            cfg_shift = 5'(random_word());
            cfg_relu = random_word() % 2;
            cfg_rsd_en = random_word() % 2;
        end

        // Residuals at any time, once after every reset
        rsd_valid = force_residual || chance(8);
        rsd_data = random_row();
        force_residual = 0;
    endfunction

    // Taps offered while the tile is in reset
    function automatic void drive_noise();
        op_valid = chance(50);
        op_first = chance(30);
        op_last = chance(30);
        op_data = random_row();
        wt_data = random_weights();
        cfg_scale = {random_word(), random_word()};
        cfg_shift = 5'(random_word());
        cfg_relu = random_word() % 2;
        cfg_rsd_en = random_word() % 2;
        rsd_valid = chance(30);
        rsd_data = random_row();
    endfunction

    // Reset decision for this cycle
    function automatic void drive_reset();
        if (reset_left > 0) begin
            reset_left--;
            rst_n = (reset_left == 0);
            return;
        end
        rst_n = 1'b1;
        if (traffic_done || latency == 0 || cycle < reset_due) begin
            return;
        end
        if (cycle - last_group_end == reset_offset || cycle > reset_due + 300) begin
            reset_left = random_range(4, 10);
            rst_n = 1'b0;
            resets_done++;
            reset_due = cycle + random_range(reset_min_gap, reset_max_gap);
            reset_offset = random_range(0, 12);
        end
    endfunction

    // Reference step for this cycle's inputs
    function automatic void model_cycle(input bit in_reset);
        if (in_reset) begin
            group_active = 0;
            gap_left = random_range(0, 3);
            residual_known = 0;
            force_residual = 1;
            return;
        end
        if (op_valid) begin
            apply_tap(op_first, op_data, wt_data);
            if (op_last) begin
                finish_group();
            end
        end
        if (rsd_valid) begin
            residual_value = rsd_data;
            residual_known = 1;
        end
    endfunction

    // Vector runs
    // Each cycle line of the file drives the inputs of one cycle, and the lines before it give the
    // settings, a residual load and the model's results for a group that it ends.
    int vector_file = 0;
    int vector_line = 0;
    int vector_cycles = 0;
    int vector_groups = 0;
    bit results_pending = 0;
    logic [4*48-1:0] pending_results = '0;

    function automatic void vector_failed(input string message);
        check_failed($sformatf("%s.txt line %0d: %s", test_name, vector_line, message));
        traffic_done = 1;
    endfunction

    function automatic void open_vectors();
        string path;
        path = {vector_folder, "/", test_name, ".txt"};
        vector_file = $fopen(path, "r");
        if (vector_file == 0) begin
            check_failed({"cannot read ", path});
            finish_bench();
        end
    endfunction

    // %h also takes x and z digits, so each field is checked for plain hex first
    function automatic bit plain_hex(input string text, input int from);
        byte character;
        for (int i = from; i < text.len(); i++) begin
            character = text[i];
            if (!(character inside {" ", ["0":"9"], ["a":"f"], ["A":"F"]})) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Reads up to the next cycle line and drives it, or returns 0 at the end line or a fault
    function automatic bit drive_vector();
        string line;
        logic [83:0] word;
        logic [47:0] value;
        logic [47:0] channel_results [CHANNELS];
        logic [7:0] flags;
        int total_cycles;
        int total_groups;
        bit is_end;
        expected_t entry;

        op_valid = 1'b0;
        rsd_valid = 1'b0;
        forever begin
            if ($fgets(line, vector_file) == 0) begin
                vector_failed("the file ends without its end line");
                return 0;
            end
            vector_line++;
            while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
                line = line.substr(0, line.len() - 2);
            end
            if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) begin
                continue;
            end

            is_end = line.len() > 3 && line.substr(0, 3) == "end ";
            if (!plain_hex(line, is_end ? 3 : (line[0] inside {"s", "r", "e"}) ? 1 : 0)) begin
                vector_failed({"not a hex line: ", line});
                return 0;
            end

            if (line[0] == "s") begin
                if ($sscanf(line, "s %h %h", value, flags) != 2) begin
                    vector_failed({"unread settings: ", line});
                    return 0;
                end
                cfg_scale = value;
                cfg_shift = flags[4:0];
                cfg_relu = flags[5];
                cfg_rsd_en = flags[6];
            end else if (line[0] == "r") begin
                if ($sscanf(line, "r %h", value) != 1) begin
                    vector_failed({"unread residual: ", line});
                    return 0;
                end
                rsd_valid = 1'b1;
                rsd_data = value;
            end else if (line[0] == "e" && !is_end) begin
                if ($sscanf(line, "e %h %h %h %h", channel_results[0], channel_results[1], channel_results[2],
                            channel_results[3]) != 4) begin
                    vector_failed({"unread results: ", line});
                    return 0;
                end
                for (int j = 0; j < CHANNELS; j++) begin
                    pending_results[48*j +: 48] = channel_results[j];
                end
                results_pending = 1;
            end else if (is_end) begin
                if ($sscanf(line, "end %d %d", total_cycles, total_groups) != 2) begin
                    vector_failed({"unread end line: ", line});
                end else if (total_cycles != vector_cycles || total_groups != vector_groups) begin
                    vector_failed($sformatf("%0d cycles and %0d groups read, the end line gives %0d and %0d",
                                            vector_cycles, vector_groups, total_cycles, total_groups));
                end
                rsd_valid = 1'b0;
                return 0;
            end else begin
                if (line.len() != 21 || $sscanf(line, "%h", word) != 1 || word[83]) begin
                    vector_failed({"unread cycle: ", line});
                    return 0;
                end
                op_valid = word[80];
                op_first = word[81];
                op_last = word[82];
                op_data = word[79:32];
                wt_data = word[31:0];
                vector_cycles++;
                if (op_valid && first_tap_cycle < 0) begin
                    first_tap_cycle = cycle;
                    first_tap_time = $realtime;
                end
                if (op_valid && op_last) begin
                    if (!results_pending) begin
                        vector_failed("a group ends with no results given");
                        return 0;
                    end
                    entry = '0;
                    entry.last_cycle = cycle;
                    entry.results = pending_results;
                    expected_queue.push_back(entry);
                    results_pending = 0;
                    vector_groups++;
                end else if (results_pending) begin
                    vector_failed("results given for a cycle that ends no group");
                    return 0;
                end
                return 1;
            end
        end
    endfunction

    // Clock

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

    // Watchdog
    initial begin : watchdog
        longint limit_cycles;
        if (!$value$plusargs("watchdog_cycles=%d", limit_cycles)) begin
            limit_cycles = 200000;
        end
        #(limit_cycles * period_ns);
        check_failed($sformatf("watchdog: no end after %0d cycles", limit_cycles));
        finish_bench();
    end

    // Main loop
    // Inputs change on the falling edge, and outputs are read there too.
    initial begin : main
        bit in_reset;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("vector_folder=%s", vector_folder));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", traffic_cycles));
        void'($value$plusargs("reset_min_gap=%d", reset_min_gap));
        void'($value$plusargs("reset_max_gap=%d", reset_max_gap));
        random_state = random_state ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
        for (int f = 0; f < FLAG_COUNT; f++) begin
            flag_count[f] = 0;
        end
        for (int j = 0; j < CHANNELS; j++) begin
            for (int p = 0; p < PIXELS; p++) begin
                acc[j][p] = 0;
            end
        end
        reset_due = random_range(reset_min_gap, reset_max_gap);
        reset_offset = random_range(0, 12);
        reset_left = 8;
        if (test_name != "random") begin
            vector_mode = 1;
            reset_due = 32'h7fff_ffff;
            open_vectors();
        end

        forever begin
            @(negedge clk);
            check_outputs();
            drive_reset();
            in_reset = !rst_n || !reset_history[0];
            if (in_reset) begin
                drive_noise();
            end else if (vector_mode) begin
                if (traffic_done || !drive_vector()) begin
                    traffic_done = 1;
                    op_valid = 1'b0;
                    rsd_valid = 1'b0;
                end
            end else begin
                drive_traffic();
            end
            if (!vector_mode) begin
                model_cycle(in_reset);
            end
            reset_history = {reset_history[0], rst_n};
            cycle++;

            if (!vector_mode && cycle >= traffic_cycles) begin
                traffic_done = 1;
            end
            if (traffic_done && !group_active && reset_left == 0 && expected_queue.size() == 0
                && reset_history == 2'b11) begin
                break;
            end
        end

        if (vector_mode) begin
            $display("%s: %0d cycles, %0d groups checked against the model", test_name, vector_cycles,
                     groups_checked);
            if (groups_checked != vector_groups || vector_groups == 0) begin
                check_failed($sformatf("%0d of %0d groups checked", groups_checked, vector_groups));
            end
            if (test_name == "workload") begin
                $display("FIGURE lanes %0d", LANES);
                $display("FIGURE cycles %0d", last_result_cycle - first_tap_cycle);
                $display("FIGURE workload_start_ns %0d", $rtoi(first_tap_time));
                $display("FIGURE workload_end_ns %0d", $rtoi(last_result_time));
            end
        end else begin
            // Coverage of this run
            $display("Groups checked %0d, resets %0d (%0d with results in flight), relu %0d, high %0d, low %0d",
                     groups_checked, resets_done, resets_in_burst, flag_count[FLAG_RELU_ZERO],
                     flag_count[FLAG_SATURATE_HIGH], flag_count[FLAG_SATURATE_LOW]);
            if (seen_positive != '1 || seen_negative != '1) begin
                check_failed($sformatf("lanes saturated: positive %h, negative %h", seen_positive, seen_negative));
            end
            if (seen_small_from_positive != '1 || seen_small_from_negative != '1) begin
                check_failed($sformatf("lanes pulled back from saturation: positive %h, negative %h",
                                       seen_small_from_positive, seen_small_from_negative));
            end
            for (int f = 0; f < FLAG_COUNT; f++) begin
                if (flag_count[f] == 0) begin
                    check_failed($sformatf("no checked group with result flag %0d", f));
                end
            end
            if (resets_in_burst == 0) begin
                check_failed("no reset with results in flight");
            end
        end
        finish_bench();
    end

endmodule
