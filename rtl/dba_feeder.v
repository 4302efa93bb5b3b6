// Feature feeder: bank-pair spines and distribution registers
module dba_feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tap_valid,
    input  wire         tap_read,
    input  wire         tap_buffer,
    input  wire [7:0]   tap_address,
    input  wire [2:0]   tap_shift,
    input  wire         tap_row_ok,

    input  wire [3:0]   result_read,
    input  wire         result_buffer,
    input  wire [7:0]   result_address,

    input  wire         collect_write,
    input  wire         collect_buffer,
    input  wire [7:0]   collect_address,
    input  wire [383:0] collect_data,

    input  wire [3:0]   load_write,
    input  wire [3:0]   load_row,
    input  wire [95:0]  load_data,

    output wire [3:0]   p_enable,
    output wire [3:0]   p_write,
    output wire [31:0]  p_address,
    output wire [3:0]   q_enable,
    output wire [3:0]   q_write,
    output wire [31:0]  q_address,
    output wire [511:0] bank_write_data,
    input  wire [511:0] p_read_data,
    input  wire [511:0] q_read_data,

    output wire [383:0] read_capture,
    output wire [383:0] operand_data
);

    // Each bank pair (P b, Q b) has its own spine: the bank pin registers,
    // the read register, which takes the bank that was read, and the shift
    // register, which moves the pair's eight pixels by dx from -2 to +2. The
    // shift takes two lanes each way from the neighbouring pairs' read
    // registers and zero beyond the tile edges, and a row outside the tile
    // reads as zero. The distribution registers sit beside the two tiles
    // that each pair feeds. All four spines run the same tap in lockstep.

    // Tile of each four-column group
    localparam [23:0] TILE_OF_GROUP = {3'd7, 3'd6, 3'd3, 3'd2, 3'd5, 3'd4, 3'd1, 3'd0};

    genvar b;
    genvar lane;
    generate
        for (b = 0; b < 4; b = b + 1) begin : pair

            // Registered reset of the spine
            reg spine_rst_n;

            always @(posedge clk) begin
                spine_rst_n <= rst_n;
            end

            // Requests
            wire        read_request;
            wire        read_buffer;
            wire [7:0]  read_address;
            wire        write_request;
            wire        write_buffer;
            wire [7:0]  write_address;
            wire [95:0] write_lanes;

            assign read_request  = tap_read | result_read[b];
            assign read_buffer   = tap_read ? tap_buffer : result_buffer;
            assign read_address  = tap_read ? tap_address : result_address;
            assign write_request = collect_write | load_write[b];
            assign write_buffer  = collect_write & collect_buffer;
            // Loads and results never meet, so the load's own flag picks the
            // data and spares the collector's flag the fan-out of four spines.
            assign write_address = load_write[b] ? {4'd0, load_row} : collect_address;
            assign write_lanes   = load_write[b] ? load_data : collect_data[96*b +: 96];

            // Bank pins, edge -1
            reg       p_enable_pin;
            reg       p_write_pin;
            reg [7:0] p_address_pin;
            reg       q_enable_pin;
            reg       q_write_pin;
            reg [7:0] q_address_pin;
            reg       read_pending_1;
            reg       read_pending_2;

            always @(posedge clk) begin
                if (!spine_rst_n) begin
                    p_enable_pin   <= 1'b0;
                    p_write_pin    <= 1'b0;
                    q_enable_pin   <= 1'b0;
                    q_write_pin    <= 1'b0;
                    read_pending_1 <= 1'b0;
                    read_pending_2 <= 1'b0;
                end else begin
                    p_enable_pin   <= (read_request & ~read_buffer) | (write_request & ~write_buffer);
                    p_write_pin    <= write_request & ~write_buffer;
                    q_enable_pin   <= (read_request & read_buffer) | (write_request & write_buffer);
                    q_write_pin    <= write_request & write_buffer;
                    read_pending_1 <= read_request;
                    read_pending_2 <= read_pending_1;
                end
            end

            always @(posedge clk) begin
                p_address_pin <= (write_request & ~write_buffer) ? write_address : read_address;
                q_address_pin <= (write_request & write_buffer) ? write_address : read_address;
            end

            assign p_enable[b]          = p_enable_pin;
            assign p_write[b]           = p_write_pin;
            assign p_address[8*b +: 8]  = p_address_pin;
            assign q_enable[b]          = q_enable_pin;
            assign q_write[b]           = q_write_pin;
            assign q_address[8*b +: 8]  = q_address_pin;

            // Write data, sign-extended into the bank's 16-bit lanes
            wire write_clk;

            dba_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (write_request),
                .test_enable (scan_en),
                .rst_n       (spine_rst_n),
                .gated_clk   (write_clk)
            );

            reg [95:0] write_data;

            always @(posedge write_clk) begin
                write_data <= write_lanes;
            end

            for (lane = 0; lane < 8; lane = lane + 1) begin : write_lane
                assign bank_write_data[128*b + 16*lane +: 16] = {{4{write_data[12*lane+11]}}, write_data[12*lane +: 12]};
            end

            // Tap control, edges -1 to 1
            // The selects of the read and shift registers are kept once for
            // each lane, so that none of them drives more than 12 muxes.
            reg        valid_1;
            reg        valid_2;
            reg        valid_3;
            reg        valid_4;
            reg        buffer_1;
            reg [7:0]  buffer_2;
            reg [2:0]  shift_1;
            reg [2:0]  shift_2;
            reg [23:0] shift_3;
            reg        row_ok_1;
            reg        row_ok_2;
            reg [7:0]  row_ok_3;

            always @(posedge clk) begin
                if (!spine_rst_n) begin
                    valid_1 <= 1'b0;
                    valid_2 <= 1'b0;
                    valid_3 <= 1'b0;
                    valid_4 <= 1'b0;
                end else begin
                    valid_1 <= tap_valid;
                    valid_2 <= valid_1;
                    valid_3 <= valid_2;
                    valid_4 <= valid_3;
                end
            end

            always @(posedge clk) begin
                buffer_1 <= read_buffer;
                buffer_2 <= {8{buffer_1}};
                shift_1  <= tap_shift;
                shift_2  <= shift_1;
                shift_3  <= {8{shift_2}};
                row_ok_1 <= tap_row_ok;
                row_ok_2 <= row_ok_1;
                row_ok_3 <= {8{row_ok_2}};
            end

            // Read register, edge 1
            wire capture_clk;

            dba_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_pending_2),
                .test_enable (scan_en),
                .rst_n       (spine_rst_n),
                .gated_clk   (capture_clk)
            );

            reg [95:0] capture;

            for (lane = 0; lane < 8; lane = lane + 1) begin : capture_lane
                always @(posedge capture_clk) begin
                    capture[12*lane +: 12] <= buffer_2[lane] ? q_read_data[128*b + 16*lane +: 12] : p_read_data[128*b + 16*lane +: 12];
                end
            end

            assign read_capture[96*b +: 96] = capture;

            // Neighbour lanes
            wire [23:0] left_lanes;
            wire [23:0] right_lanes;

            if (b > 0) begin : left_pair
                assign left_lanes = read_capture[96*b - 24 +: 24];
            end else begin : left_edge
                assign left_lanes = 24'd0;
            end

            if (b < 3) begin : right_pair
                assign right_lanes = read_capture[96*b + 96 +: 24];
            end else begin : right_edge
                assign right_lanes = 24'd0;
            end

            wire [143:0] window;

            assign window = {right_lanes, capture, left_lanes};

            // Shift register, edge 2
            wire shift_clk;

            dba_clock_gate u_shift_gate (
                .clk         (clk),
                .enable      (valid_3),
                .test_enable (scan_en),
                .rst_n       (spine_rst_n),
                .gated_clk   (shift_clk)
            );

            reg [95:0] shifted;

            for (lane = 0; lane < 8; lane = lane + 1) begin : shift_lane
                reg [11:0] pixel;

                always @(*) begin
                    case (shift_3[3*lane +: 3])
                        3'd0:    pixel = window[12*lane +: 12];
                        3'd1:    pixel = window[12*lane + 12 +: 12];
                        3'd2:    pixel = window[12*lane + 24 +: 12];
                        3'd3:    pixel = window[12*lane + 36 +: 12];
                        default: pixel = window[12*lane + 48 +: 12];
                    endcase
                end

                always @(posedge shift_clk) begin
                    shifted[12*lane +: 12] <= row_ok_3[lane] ? pixel : 12'd0;
                end
            end

            // Distribution registers, edge 3
            wire low_clk;
            wire high_clk;

            dba_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (valid_4),
                .test_enable (scan_en),
                .rst_n       (spine_rst_n),
                .gated_clk   (low_clk)
            );

            dba_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (valid_4),
                .test_enable (scan_en),
                .rst_n       (spine_rst_n),
                .gated_clk   (high_clk)
            );

            reg [47:0] low_tile;
            reg [47:0] high_tile;

            always @(posedge low_clk) begin
                low_tile <= shifted[47:0];
            end

            always @(posedge high_clk) begin
                high_tile <= shifted[95:48];
            end

            assign operand_data[48*TILE_OF_GROUP[6*b +: 3] +: 48]     = low_tile;
            assign operand_data[48*TILE_OF_GROUP[6*b + 3 +: 3] +: 48] = high_tile;

        end
    endgenerate

endmodule
