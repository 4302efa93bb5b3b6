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
    // The bypass is built of kit cells that synthesis keeps, so that test_mode
    // low cuts the raw reset from the logic by case analysis. Merged into the
    // gates behind it, the raw reset would reach every register in func mode.
    wire normal_mode;

    (* dont_touch = "true" *)
    INVx1_ASAP7_75t_R u_mode_inverter (
        .A (test_mode),
        .Y (normal_mode)
    );

    (* dont_touch = "true" *)
    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_in_n),
        .B1 (normal_mode),
        .B2 (stage_2),
        .Y  (rst_out_n)
    );

endmodule
