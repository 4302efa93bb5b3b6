// Kit scan flop (QN only) for the project's own netlist simulations

// Outputs move 1 ps after the clock edge, so that flops behind clock trees of unequal depth,
// which are zero-delay here, still take the old value. An edge that may or may not have
// happened (through X) leaves the output unknown unless the new value equals the old one.
`timescale 1ps/1ps
module check_scan_flop (
    input  wire CLK,
    input  wire D,
    input  wire SE,
    input  wire SI,
    output reg  QN
);

    reg last_clock;
    wire next;

    assign next = SE ? SI : D;

    always @(CLK) begin
        if (last_clock === 1'b0 && CLK === 1'b1) begin
            QN <= #1 ~next;
        end else if (last_clock !== CLK && last_clock !== 1'b1 && CLK !== 1'b0) begin
            QN <= #1 (QN === ~next) ? QN : 1'bx;
        end
        last_clock = CLK;
    end

endmodule
