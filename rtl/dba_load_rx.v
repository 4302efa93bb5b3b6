// Load stream receiver
module dba_load_rx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         load_valid,
    output wire         load_ready,
    input  wire [127:0] load_data,
    input  wire         load_last,

    input  wire         config_landed,
    input  wire         separate_x,
    input  wire         discarding,
    input  wire         abort,
    input  wire         tile_end,
    output reg          load_started,
    output reg          load_finished,
    output reg          load_error,

    output reg  [3:0]   feature_write,
    output reg  [3:0]   feature_row,
    output wire [95:0]  feature_data,

    output reg          observation_write,
    output reg  [7:0]   observation_address,
    output reg  [47:0]  observation_data
);

    // A beat is taken into the data register and written out over the next
    // four cycles: two words of y into the lower half of the observation
    // bank, two words of x into the upper half, and the eight pixels into
    // buffer P channel 0. A load of y alone counts as both y and x. The next
    // beat is taken in the cycle of the last write, so the stream runs at one
    // beat every four cycles.

    // Registered reset and control
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    reg landed;
    reg discard_seen;
    reg abort_seen;
    reg tile_end_seen;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            landed        <= 1'b0;
            discard_seen  <= 1'b1;
            abort_seen    <= 1'b1;
            tile_end_seen <= 1'b0;
        end else begin
            landed        <= config_landed;
            discard_seen  <= discarding;
            abort_seen    <= abort;
            tile_end_seen <= tile_end;
        end
    end

    // Load state
    reg        tile_open;
    reg        own_error;
    reg        beat_pending;
    reg [1:0]  slot;
    reg [6:0]  beat_count;
    reg [6:0]  beat_index;
    reg        beat_last;
    reg        separate_work;

    wire dropping;
    wire ready_state;
    wire take;

    // Beat decode
    wire       beat_y;
    wire       beat_x;
    wire       beat_final;
    wire       frame_error;
    wire       write_any;
    wire       write_slot;
    wire       slot_done;

    assign beat_y      = ~(separate_work & beat_index[6]);
    assign beat_x      = ~separate_work | beat_index[6];
    assign beat_final  = separate_work ? (beat_index == 7'd127) : (beat_index == 7'd63);
    assign frame_error = beat_pending & (slot == 2'd0) & (beat_last != beat_final);
    assign write_any   = beat_pending & ~own_error & ~frame_error;
    assign write_slot  = write_any & (slot[1] ? beat_x : beat_y);
    assign slot_done   = beat_pending & (slot == 2'd3);

    // The beat after the last one of a load belongs to the next pixel tile.
    // The logic counts a beat from the registered reset alone, so the raw
    // synchronizer output only gates the port. A beat counted in the one cycle
    // where the two differ is cleared by the reset that follows.
    assign dropping    = discard_seen | own_error;
    assign ready_state = landed & local_rst_n & (dropping | (~abort_seen & tile_open & (~beat_pending | (slot_done & ~beat_final))));
    assign load_ready  = ready_state & rst_n;
    assign take        = load_valid & ready_state & ~dropping;

    always @(posedge clk) begin
        if (!local_rst_n || abort_seen) begin
            tile_open     <= 1'b1;
            own_error     <= 1'b0;
            beat_pending  <= 1'b0;
            slot          <= 2'd0;
            beat_count    <= 7'd0;
            load_started  <= 1'b0;
            load_finished <= 1'b0;
            load_error    <= 1'b0;
        end else begin
            load_started  <= take & (beat_count == 7'd0);
            load_finished <= slot_done & beat_final & ~own_error;
            load_error    <= frame_error & ~own_error;

            if (frame_error) begin
                own_error <= 1'b1;
            end

            if (take) begin
                beat_pending <= 1'b1;
                slot         <= 2'd0;
                beat_count   <= beat_count + 1'b1;
            end else if (beat_pending) begin
                slot <= slot + 1'b1;
                if (slot_done | frame_error) begin
                    beat_pending <= 1'b0;
                end
            end

            if (slot_done & beat_final) begin
                tile_open  <= 1'b0;
                beat_count <= 7'd0;
            end else if (tile_end_seen) begin
                tile_open <= 1'b1;
            end
        end
    end

    // Working copy of separate_x, taken only between pixel tiles
    // It is also taken on the edge where the tile opens, because the first
    // beat of the next load can be taken in the very next cycle.
    always @(posedge clk) begin
        if (!local_rst_n) begin
            separate_work <= 1'b0;
        end else if (tile_end_seen | (tile_open & (beat_count == 7'd0) & ~beat_pending & ~take)) begin
            separate_work <= separate_x;
        end
    end

    // Beat register
    wire beat_clk;

    dba_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (beat_clk)
    );

    reg [95:0] beat_data;

    always @(posedge beat_clk) begin
        beat_index <= beat_count;
        beat_last  <= load_last;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : pixel
            always @(posedge beat_clk) begin
                beat_data[12*lane +: 12] <= load_data[16*lane +: 12];
            end
        end
    endgenerate

    assign feature_data = beat_data;

    // Write requests
    wire [3:0] beat_row;
    wire [1:0] beat_bank;

    assign beat_row  = beat_index[5:2];
    assign beat_bank = beat_index[1:0];

    always @(posedge clk) begin
        if (!local_rst_n) begin
            feature_write     <= 4'd0;
            observation_write <= 1'b0;
        end else begin
            feature_write     <= {4{write_any & (slot == 2'd0) & beat_x}} & (4'd1 << beat_bank);
            observation_write <= write_slot;
        end
    end

    wire request_clk;

    dba_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (write_any),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        feature_row         <= beat_row;
        observation_address <= {slot[1], beat_row, beat_bank, slot[0]};
        observation_data    <= slot[0] ? beat_data[95:48] : beat_data[47:0];
    end

endmodule
