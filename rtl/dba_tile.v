// Compute tile: 4 pixels by TILE_OUT_CHANNELS output channels
module dba_tile #(
    parameter TILE_OUT_CHANNELS = 4
) (
    input  wire                            clk,
    input  wire                            rst_n,
    input  wire                            scan_en,
    input  wire [1:0]                      scan_in,
    output wire [1:0]                      scan_out,
    input  wire                            op_valid,
    input  wire                            op_first,
    input  wire                            op_last,
    input  wire [47:0]                     op_data,
    input  wire [8*TILE_OUT_CHANNELS-1:0]  wt_data,
    input  wire [12*TILE_OUT_CHANNELS-1:0] cfg_scale,
    input  wire [4:0]                      cfg_shift,
    input  wire                            cfg_relu,
    input  wire                            cfg_rsd_en,
    input  wire                            rsd_valid,
    input  wire [47:0]                     rsd_data,
    output wire                            out_valid,
    output wire [47:0]                     out_data
);

    // Each tap is registered at the ports, multiplied in every lane and
    // accumulated two cycles later. After the last tap of a group the
    // accumulators are copied to a hold register, and the requantizer takes
    // one output channel of the hold a cycle while the next group runs. A
    // result leaves 7 cycles after op_last.

    localparam CHANNELS      = TILE_OUT_CHANNELS;
    localparam CHANNEL_WIDTH = (CHANNELS > 4) ? 3 : 2;

    localparam [CHANNEL_WIDTH-1:0] LAST_CHANNEL = CHANNELS[CHANNEL_WIDTH-1:0] - 1'b1;

    // Chains are stitched by the layout flow
    assign scan_out = 2'b00;

    // Registered reset
    reg tile_rst_n;

    always @(posedge clk) begin
        tile_rst_n <= rst_n;
    end

    // Tap control, edges 4 to 6
    reg tap_valid_4;
    reg tap_last_4;
    reg tap_valid_5;
    reg tap_last_5;
    reg tap_last_6;

    always @(posedge clk) begin
        if (!tile_rst_n) begin
            tap_valid_4 <= 1'b0;
            tap_last_4  <= 1'b0;
            tap_valid_5 <= 1'b0;
            tap_last_5  <= 1'b0;
            tap_last_6  <= 1'b0;
        end else begin
            tap_valid_4 <= op_valid;
            tap_last_4  <= op_valid & op_last;
            tap_valid_5 <= tap_valid_4;
            tap_last_5  <= tap_last_4;
            tap_last_6  <= tap_last_5;
        end
    end

    // Operand and weight registers, edge 4
    wire operand_clk;

    dba_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .rst_n       (tile_rst_n),
        .gated_clk   (operand_clk)
    );

    reg [47:0]           samples;
    reg [8*CHANNELS-1:0] weights;
    reg                  tap_first;

    always @(posedge operand_clk) begin
        samples   <= op_data;
        weights   <= wt_data;
        tap_first <= op_first;
    end

    // Residual register
    wire residual_clk;

    dba_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (rsd_valid),
        .test_enable (scan_en),
        .rst_n       (tile_rst_n),
        .gated_clk   (residual_clk)
    );

    reg [47:0] residual;

    always @(posedge residual_clk) begin
        residual <= rsd_data;
    end

    // Channel issue
    reg                     issue_active;
    reg [CHANNEL_WIDTH-1:0] issue_channel;

    always @(posedge clk) begin
        if (!tile_rst_n) begin
            issue_active  <= 1'b0;
            issue_channel <= {CHANNEL_WIDTH{1'b0}};
        end else if (tap_last_6) begin
            issue_active  <= 1'b1;
            issue_channel <= {CHANNEL_WIDTH{1'b0}};
        end else if (issue_active) begin
            if (issue_channel == LAST_CHANNEL) begin
                issue_active  <= 1'b0;
                issue_channel <= {CHANNEL_WIDTH{1'b0}};
            end else begin
                issue_channel <= issue_channel + 1'b1;
            end
        end
    end

    // Group settings and residual hold
    // All are taken with op_last. The next op_last comes 9 cycles later at
    // the earliest, when the requantizer has taken the last channel of this
    // group.
    wire group_end;
    wire group_clk;

    assign group_end = op_valid & op_last;

    dba_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_end),
        .test_enable (scan_en),
        .rst_n       (tile_rst_n),
        .gated_clk   (group_clk)
    );

    reg [4:0]  group_shift;
    reg        group_relu;
    reg        group_rsd_en;
    reg [47:0] residual_hold;

    always @(posedge group_clk) begin
        group_shift   <= cfg_shift;
        group_relu    <= cfg_relu;
        group_rsd_en  <= cfg_rsd_en;
        residual_hold <= residual;
    end

    // Lanes, scales and accumulator hold
    // The hold and the scales shift down one channel for each channel issued,
    // so the requantizer always reads channel 0 and has no select in front of
    // its multiplier.
    wire [96*CHANNELS-1:0] lane_acc;
    wire [96*CHANNELS-1:0] acc_hold;
    wire [12*CHANNELS-1:0] group_scale;

    genvar j;
    genvar p;
    generate
        for (j = 0; j < CHANNELS; j = j + 1) begin : out_channel

            for (p = 0; p < 4; p = p + 1) begin : pixel
                dba_mac_lane u_lane (
                    .clk               (clk),
                    .rst_n             (tile_rst_n),
                    .test_enable       (scan_en),
                    .product_enable    (tap_valid_4),
                    .accumulate_enable (tap_valid_5),
                    .first             (tap_first),
                    .sample            (samples[12*p +: 12]),
                    .weight            (weights[8*j +: 8]),
                    .acc               (lane_acc[96*j+24*p +: 24])
                );
            end

            wire        hold_enable;
            wire        scale_enable;
            wire [95:0] hold_next;
            wire [11:0] scale_next;

            if (j == CHANNELS - 1) begin : top
                assign hold_enable  = tap_last_6;
                assign scale_enable = group_end;
                assign hold_next    = lane_acc[96*j +: 96];
                assign scale_next   = cfg_scale[12*j +: 12];
            end else begin : shifted
                assign hold_enable  = tap_last_6 | issue_active;
                assign scale_enable = group_end | issue_active;
                assign hold_next    = tap_last_6 ? lane_acc[96*j +: 96] : acc_hold[96*(j+1) +: 96];
                assign scale_next   = group_end ? cfg_scale[12*j +: 12] : group_scale[12*(j+1) +: 12];
            end

            wire hold_clk;
            wire scale_clk;

            dba_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (hold_enable),
                .test_enable (scan_en),
                .rst_n       (tile_rst_n),
                .gated_clk   (hold_clk)
            );

            dba_clock_gate u_scale_gate (
                .clk         (clk),
                .enable      (scale_enable),
                .test_enable (scan_en),
                .rst_n       (tile_rst_n),
                .gated_clk   (scale_clk)
            );

            reg [95:0] hold;
            reg [11:0] scale;

            always @(posedge hold_clk) begin
                hold <= hold_next;
            end

            always @(posedge scale_clk) begin
                scale <= scale_next;
            end

            assign acc_hold[96*j +: 96]    = hold;
            assign group_scale[12*j +: 12] = scale;

        end
    endgenerate

    // Requantizer
    dba_requant u_requant (
        .clk         (clk),
        .rst_n       (tile_rst_n),
        .test_enable (scan_en),
        .in_valid    (issue_active),
        .in_acc      (acc_hold[95:0]),
        .in_scale    (group_scale[11:0]),
        .in_shift    (group_shift),
        .in_relu     (group_relu),
        .in_rsd_en   (group_rsd_en),
        .in_residual (residual_hold),
        .out_valid   (out_valid),
        .out_data    (out_data)
    );

endmodule
