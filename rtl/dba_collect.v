// Result collector: tile outputs to the output buffer and the saved estimate
module dba_collect (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         abort,
    input  wire         layer_start,
    input  wire         layer_destination,
    input  wire [3:0]   layer_cout_m1,
    input  wire         layer_save,

    input  wire [7:0]   out_valid,
    input  wire [383:0] out_data,

    output wire         write_enable,
    output wire         write_buffer,
    output wire [7:0]   write_address,
    output wire [383:0] write_data,

    output reg          group_done,

    output wire         save_pending,
    output wire [7:0]   save_address,
    output wire [47:0]  save_data,
    input  wire         save_take
);

    // Every tile sends the four output channels of a group in four
    // consecutive cycles, all tiles in the same cycles. A register beside each
    // tile takes its results, and the beat position (channel, group, row)
    // is counted from tile 0's valid, so the tiles' result latency does not
    // matter here. Each beat is one word in every bank of the output buffer.
    // On a layer with the save flag, channel 0 of group 0 is also copied to
    // the save buffer, which the sequencer writes to the observation bank.

    localparam [23:0] TILE_OF_GROUP = {3'd7, 3'd6, 3'd3, 3'd2, 3'd5, 3'd4, 3'd1, 3'd0};

    // Registered reset
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Result registers beside each tile
    wire [383:0] result;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : tile_result
            wire result_clk;

            dba_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (out_valid[t]),
                .test_enable (scan_en),
                .rst_n       (local_rst_n),
                .gated_clk   (result_clk)
            );

            reg [47:0] value;

            always @(posedge result_clk) begin
                value <= out_data[48*t +: 48];
            end

            assign result[48*t +: 48] = value;
        end
    endgenerate

    // Beat position
    // The counters give the position of the next beat, and its keep flag is
    // registered with them, so the bank requests leave straight from
    // registers.
    reg       beat_valid;
    reg       beat_keep;
    reg [1:0] beat_channel;
    reg [1:0] beat_group;
    reg [3:0] beat_row;

    reg [1:0] channel_next;
    reg [1:0] group_next;
    reg [3:0] row_next;

    always @(*) begin
        channel_next = beat_channel;
        group_next   = beat_group;
        row_next     = beat_row;
        if (layer_start) begin
            channel_next = 2'd0;
            group_next   = 2'd0;
            row_next     = 4'd0;
        end else if (beat_valid) begin
            channel_next = beat_channel + 1'b1;
            if (beat_channel == 2'd3) begin
                if (beat_group == layer_cout_m1[3:2]) begin
                    group_next = 2'd0;
                    row_next   = beat_row + 1'b1;
                end else begin
                    group_next = beat_group + 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!local_rst_n || abort) begin
            beat_valid   <= 1'b0;
            beat_keep    <= 1'b0;
            beat_channel <= 2'd0;
            beat_group   <= 2'd0;
            beat_row     <= 4'd0;
            group_done   <= 1'b0;
        end else begin
            beat_valid   <= out_valid[0];
            beat_keep    <= {group_next, channel_next} <= layer_cout_m1;
            beat_channel <= channel_next;
            beat_group   <= group_next;
            beat_row     <= row_next;
            group_done   <= beat_valid & (beat_channel == 2'd3);
        end
    end

    // Output buffer writes
    assign write_enable  = beat_valid & beat_keep;
    assign write_buffer  = layer_destination;
    assign write_address = {beat_group, beat_channel, beat_row};

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : column_group
            assign write_data[48*k +: 48] = result[48*TILE_OF_GROUP[3*k +: 3] +: 48];
        end
    endgenerate

    // Save buffer
    wire save_capture;

    assign save_capture = beat_valid & layer_save & (beat_group == 2'd0) & (beat_channel == 2'd0);

    reg       save_full;
    reg [2:0] save_index;
    reg [3:0] save_row;

    always @(posedge clk) begin
        if (!local_rst_n || abort) begin
            save_full  <= 1'b0;
            save_index <= 3'd0;
        end else if (save_capture) begin
            save_full  <= 1'b1;
            save_index <= 3'd0;
        end else if (save_take) begin
            save_index <= save_index + 1'b1;
            if (save_index == 3'd7) begin
                save_full <= 1'b0;
            end
        end
    end

    wire save_clk;

    dba_clock_gate u_save_gate (
        .clk         (clk),
        .enable      (save_capture),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (save_clk)
    );

    reg [383:0] save_words;

    always @(posedge save_clk) begin
        save_words <= write_data;
        save_row   <= beat_row;
    end

    assign save_pending = save_full;
    assign save_address = {1'b1, save_row, save_index};
    assign save_data    = save_words[48*save_index +: 48];

endmodule
