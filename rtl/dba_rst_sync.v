// Reset synchronizer: both assertion and release on the clock
module dba_rst_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    // The raw reset is sampled as data, so the domain's reset changes only
    // on a clock edge and the readies gated by it cannot fall between edges.
    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        stage_1 <= rst_in_n;
        stage_2 <= stage_1;
    end

    // Tester controls the reset directly
    assign rst_out_n = test_mode ? rst_in_n : stage_2;

endmodule
