// Kit clock gate for the project's own netlist simulations
`timescale 1ps/1ps
module check_clock_gate (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    // latch, open while the clock is low
    always @(CLK or ENA or SE) begin
        if (CLK === 1'b0) begin
            open = ENA | SE;
        end else if (CLK !== 1'b1 && open !== (ENA | SE)) begin
            open = 1'bx;
        end
    end

    assign GCLK = CLK & open;

endmodule
