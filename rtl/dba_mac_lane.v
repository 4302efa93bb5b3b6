// Multiply-accumulate lane with a saturating 24-bit accumulator
module dba_mac_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        product_enable,
    input  wire        accumulate_enable,
    input  wire        first,
    input  wire [11:0] sample,
    input  wire [7:0]  weight,
    output wire [23:0] acc
);

    // The product register and the clear flag take a tap one cycle ahead of
    // the accumulator. Overflow is found from the operand signs and the sign
    // of the sum, so the loop is one add and one select. Bubbles hold both
    // stages by their clock gates.

    // Clock gates
    wire product_clk;
    wire accumulate_clk;

    dba_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .gated_clk   (product_clk)
    );

    dba_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (accumulate_enable),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .gated_clk   (accumulate_clk)
    );

    // Product and clear flag
    reg signed [19:0] product;
    reg               clear;

    always @(posedge product_clk) begin
        product <= $signed(sample) * $signed(weight);
        clear   <= first;
    end

    // Sum and overflow
    reg  [23:0] acc_value;
    wire [23:0] addend;
    wire [23:0] sum;
    wire        overflow_high;
    wire        overflow_low;

    assign addend        = {{4{product[19]}}, product};
    assign sum           = acc_value + addend;
    assign overflow_high = ~acc_value[23] & ~product[19] & sum[23];
    assign overflow_low  = acc_value[23] & product[19] & ~sum[23];

    // Accumulator
    always @(posedge accumulate_clk) begin
        if (clear) begin
            acc_value <= addend;
        end else if (overflow_high) begin
            acc_value <= 24'h7fffff;
        end else if (overflow_low) begin
            acc_value <= 24'h800000;
        end else begin
            acc_value <= sum;
        end
    end

    assign acc = acc_value;

endmodule
