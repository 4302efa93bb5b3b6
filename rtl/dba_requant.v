// Requantizer: four accumulators a cycle to 12-bit samples
module dba_requant (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [95:0] in_acc,
    input  wire [11:0] in_scale,
    input  wire [4:0]  in_shift,
    input  wire        in_relu,
    input  wire        in_rsd_en,
    input  wire [47:0] in_residual,
    output wire        out_valid,
    output wire [47:0] out_data
);

    // Three stages take one output channel of four pixels a cycle: the exact
    // product with the scale, then the rounding shift and the residual, then
    // ReLU and saturation into the output register. Each value carries its
    // own settings and residual, so the inputs may change behind it.

    // Stage valids
    reg valid_1;
    reg valid_2;
    reg valid_3;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    assign out_valid = valid_3;

    // Clock gates
    wire stage_1_clk;
    wire stage_2_clk;
    wire stage_3_clk;

    dba_clock_gate u_stage_1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .gated_clk   (stage_1_clk)
    );

    dba_clock_gate u_stage_2_gate (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .gated_clk   (stage_2_clk)
    );

    dba_clock_gate u_stage_3_gate (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .gated_clk   (stage_3_clk)
    );

    // Settings beside the data
    reg [4:0] shift_1;
    reg       relu_1;
    reg       relu_2;

    always @(posedge stage_1_clk) begin
        shift_1 <= in_shift;
        relu_1  <= in_relu;
    end

    always @(posedge stage_2_clk) begin
        relu_2 <= relu_1;
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : pixel

            // Scale product and residual
            reg signed [35:0] product_1;
            reg        [11:0] residual_1;

            always @(posedge stage_1_clk) begin
                product_1  <= $signed(in_acc[24*p +: 24]) * $signed(in_scale);
                residual_1 <= in_rsd_en ? in_residual[12*p +: 12] : 12'd0;
            end

            // Rounding shift
            // The product is shifted with one extra bit below it, which
            // comes out as bit s-1 of the product, the rounding bit, and as 0
            // when s is 0.
            wire signed [36:0] shifted;
            wire               round;
            wire               in_range;
            wire        [13:0] clamped;
            wire        [14:0] sum;

            assign shifted = $signed({product_1, 1'b0}) >>> shift_1;
            assign round   = shifted[0];

            // Clamp to 14 bits before the residual. Beyond that range the
            // result saturates whatever the residual, so the sum needs only
            // 15 bits.
            assign in_range = (shifted[36:14] == {23{1'b0}}) | (shifted[36:14] == {23{1'b1}});
            assign clamped  = in_range ? shifted[14:1] : {shifted[36], {13{~shifted[36]}}};
            assign sum      = {clamped[13], clamped} + {{3{residual_1[11]}}, residual_1} + {14'd0, round};

            reg [14:0] sum_2;

            always @(posedge stage_2_clk) begin
                sum_2 <= sum;
            end

            // ReLU and saturation
            wire        negative;
            wire        fits;
            wire [11:0] result;

            assign negative = sum_2[14];
            assign fits     = (sum_2[14:11] == 4'b0000) | (sum_2[14:11] == 4'b1111);
            assign result   = (relu_2 & negative) ? 12'd0 :
                              fits                ? sum_2[11:0] :
                              negative            ? 12'h800 :
                                                    12'h7ff;

            reg [11:0] result_3;

            always @(posedge stage_3_clk) begin
                result_3 <= result;
            end

            assign out_data[12*p +: 12] = result_3;

        end
    endgenerate

endmodule
