// Clock gate wrapper around the kit's integrated clock gate
module dba_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    input  wire rst_n,
    output wire gated_clk
);

    // The gate opens while the domain's reset is asserted, so that the
    // registers behind it see the synchronous reset.
    wire gate_open;

    assign gate_open = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_open),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
