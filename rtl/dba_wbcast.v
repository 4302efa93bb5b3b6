// Weight, tap control and residual broadcast to the tiles
module dba_wbcast (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tap_valid,
    input  wire         tap_first,
    input  wire         tap_last,
    input  wire         tap_residual,
    input  wire [1:0]   tap_entry,
    input  wire [4:0]   tap_kernel_index,
    input  wire [1:0]   tap_group,
    input  wire         weight_read,
    input  wire         weight_bank,
    input  wire [1:0]   scale_load,

    input  wire         layer_kernel,
    input  wire [4:0]   layer_shift,
    input  wire         layer_relu,
    input  wire         layer_residual_enable,

    input  wire [199:0] kernel,
    input  wire [127:0] wbank_0_read_data,
    input  wire [127:0] wbank_1_read_data,

    input  wire         residual_read,
    input  wire [2:0]   residual_group,
    input  wire [63:0]  obank_read_data,

    output wire [7:0]   op_valid,
    output wire [7:0]   op_first,
    output wire [7:0]   op_last,
    output wire [255:0] wt_data,
    output wire [383:0] cfg_scale,
    output wire [39:0]  cfg_shift,
    output wire [7:0]   cfg_relu,
    output wire [7:0]   cfg_rsd_en,
    output wire [7:0]   rsd_valid,
    output wire [383:0] rsd_data
);

    // The tap control follows the feature path edge for edge: the weight
    // bank word is read beside the feature read and captured at edge 1, and
    // the root register at edge 2 takes the tap's entry, or the kernel tap
    // that was picked a cycle earlier. One branch register beside each tile
    // repeats the root at edge 3, so every tile takes the same tap in the same
    // cycle. The group settings travel the same way but load only with the
    // last tap of a group. Residual words are read into a register beside
    // their tile, which the tile takes when the row's first tap marks it.

    // Tile of each four-column group. The map swaps tiles 2 and 3 with 4 and
    // 5 and is its own inverse, so it also gives the group of each tile.
    localparam [23:0] TILE_OF_GROUP = {3'd7, 3'd6, 3'd3, 3'd2, 3'd5, 3'd4, 3'd1, 3'd0};

    // Registered reset
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Tap control, edges -1 to 1
    reg       valid_1;
    reg       valid_2;
    reg       valid_3;
    reg       read_1;
    reg       read_2;
    reg [1:0] scale_1;
    reg [1:0] scale_2;
    reg [1:0] scale_3;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            read_1  <= 1'b0;
            read_2  <= 1'b0;
            scale_1 <= 2'b00;
            scale_2 <= 2'b00;
            scale_3 <= 2'b00;
        end else begin
            valid_1 <= tap_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            read_1  <= weight_read;
            read_2  <= read_1;
            scale_1 <= scale_load;
            scale_2 <= scale_1;
            scale_3 <= scale_2;
        end
    end

    reg       first_1;
    reg       first_2;
    reg       first_3;
    reg       last_1;
    reg       last_2;
    reg       last_3;
    reg       residual_1;
    reg       residual_2;
    reg       residual_3;
    reg [1:0] entry_1;
    reg [1:0] entry_2;
    reg [1:0] entry_3;
    reg [1:0] group_1;
    reg [1:0] group_2;
    reg [1:0] group_3;
    reg [4:0] kernel_index_1;
    reg [4:0] kernel_index_2;
    reg       bank_1;
    reg       bank_2;

    always @(posedge clk) begin
        first_1        <= tap_first;
        first_2        <= first_1;
        first_3        <= first_2;
        last_1         <= tap_last;
        last_2         <= last_1;
        last_3         <= last_2;
        residual_1     <= tap_residual;
        residual_2     <= residual_1;
        residual_3     <= residual_2;
        entry_1        <= tap_entry;
        entry_2        <= entry_1;
        entry_3        <= entry_2;
        group_1        <= tap_group;
        group_2        <= group_1;
        group_3        <= group_2;
        kernel_index_1 <= tap_kernel_index;
        kernel_index_2 <= kernel_index_1;
        bank_1         <= weight_bank;
        bank_2         <= bank_1;
    end

    // Weight word, edge 1
    wire word_clk;

    dba_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_2),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (word_clk)
    );

    reg [127:0] word;

    always @(posedge word_clk) begin
        word <= bank_2 ? wbank_1_read_data : wbank_0_read_data;
    end

    // Kernel tap, edge 1
    wire kernel_clk;

    dba_clock_gate u_kernel_gate (
        .clk         (clk),
        .enable      (valid_2 & layer_kernel),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (kernel_clk)
    );

    wire [255:0] kernel_padded;
    reg  [7:0]   kernel_tap;

    assign kernel_padded = {56'd0, kernel};

    always @(posedge kernel_clk) begin
        kernel_tap <= kernel_padded[8*kernel_index_2 +: 8];
    end

    // Layer scales
    reg [95:0]  scales_low;
    reg [95:0]  scales_high;
    wire [191:0] scales;

    wire scale_low_clk;
    wire scale_high_clk;

    dba_clock_gate u_scale_low_gate (
        .clk         (clk),
        .enable      (scale_3[0]),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (scale_low_clk)
    );

    dba_clock_gate u_scale_high_gate (
        .clk         (clk),
        .enable      (scale_3[1]),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (scale_high_clk)
    );

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : scale_channel
            always @(posedge scale_low_clk) begin
                scales_low[12*c +: 12] <= word[16*c +: 12];
            end
            always @(posedge scale_high_clk) begin
                scales_high[12*c +: 12] <= word[16*c +: 12];
            end
        end
    endgenerate

    assign scales = {scales_high, scales_low};

    // Root register, edge 2
    reg root_valid;
    reg root_first;
    reg root_last;
    reg root_residual;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            root_valid    <= 1'b0;
            root_first    <= 1'b0;
            root_last     <= 1'b0;
            root_residual <= 1'b0;
        end else begin
            root_valid    <= valid_3;
            root_first    <= valid_3 & first_3;
            root_last     <= valid_3 & last_3;
            root_residual <= valid_3 & residual_3;
        end
    end

    wire root_weight_clk;

    dba_clock_gate u_root_weight_gate (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (root_weight_clk)
    );

    reg [31:0] root_weight;

    always @(posedge root_weight_clk) begin
        root_weight <= layer_kernel ? {24'd0, kernel_tap} : word[32*entry_3 +: 32];
    end

    wire root_group_clk;

    dba_clock_gate u_root_group_gate (
        .clk         (clk),
        .enable      (valid_3 & last_3),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (root_group_clk)
    );

    reg [47:0] root_scale;
    reg [4:0]  root_shift;
    reg        root_relu;
    reg        root_rsd_en;

    always @(posedge root_group_clk) begin
        root_scale  <= scales[48*group_3 +: 48];
        root_shift  <= layer_shift;
        root_relu   <= layer_relu;
        root_rsd_en <= layer_residual_enable;
    end

    // Residual word, read beside the taps
    reg       residual_pending_1;
    reg       residual_pending_2;
    reg [2:0] residual_group_1;
    reg [2:0] residual_group_2;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            residual_pending_1 <= 1'b0;
            residual_pending_2 <= 1'b0;
        end else begin
            residual_pending_1 <= residual_read;
            residual_pending_2 <= residual_pending_1;
        end
    end

    always @(posedge clk) begin
        residual_group_1 <= residual_group;
        residual_group_2 <= residual_group_1;
    end

    wire residual_clk;

    dba_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (residual_pending_1),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (residual_clk)
    );

    reg [47:0] residual_word;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : residual_lane
            always @(posedge residual_clk) begin
                residual_word[12*lane +: 12] <= obank_read_data[16*lane +: 12];
            end
        end
    endgenerate

    // Branch registers beside each tile, edge 3
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : branch
            reg branch_rst_n;

            always @(posedge clk) begin
                branch_rst_n <= local_rst_n;
            end

            reg valid;
            reg first;
            reg last;
            reg residual;

            always @(posedge clk) begin
                if (!branch_rst_n) begin
                    valid    <= 1'b0;
                    first    <= 1'b0;
                    last     <= 1'b0;
                    residual <= 1'b0;
                end else begin
                    valid    <= root_valid;
                    first    <= root_first;
                    last     <= root_last;
                    residual <= root_residual;
                end
            end

            wire weight_clk;

            dba_clock_gate u_weight_gate (
                .clk         (clk),
                .enable      (root_valid),
                .test_enable (scan_en),
                .rst_n       (branch_rst_n),
                .gated_clk   (weight_clk)
            );

            reg [31:0] weight;

            always @(posedge weight_clk) begin
                weight <= root_weight;
            end

            wire group_clk;

            dba_clock_gate u_group_gate (
                .clk         (clk),
                .enable      (root_last),
                .test_enable (scan_en),
                .rst_n       (branch_rst_n),
                .gated_clk   (group_clk)
            );

            reg [47:0] scale;
            reg [4:0]  shift;
            reg        relu;
            reg        rsd_en;

            always @(posedge group_clk) begin
                scale  <= root_scale;
                shift  <= root_shift;
                relu   <= root_relu;
                rsd_en <= root_rsd_en;
            end

            // Residual staging
            wire stage_clk;

            dba_clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (residual_pending_2 & (residual_group_2 == TILE_OF_GROUP[3*t +: 3])),
                .test_enable (scan_en),
                .rst_n       (branch_rst_n),
                .gated_clk   (stage_clk)
            );

            reg [47:0] stage;

            always @(posedge stage_clk) begin
                stage <= residual_word;
            end

            assign op_valid[t]          = valid;
            assign op_first[t]          = first;
            assign op_last[t]           = last;
            assign wt_data[32*t +: 32]  = weight;
            assign cfg_scale[48*t +: 48] = scale;
            assign cfg_shift[5*t +: 5]  = shift;
            assign cfg_relu[t]          = relu;
            assign cfg_rsd_en[t]        = rsd_en;
            assign rsd_valid[t]         = residual;
            assign rsd_data[48*t +: 48] = stage;
        end
    endgenerate

endmodule
