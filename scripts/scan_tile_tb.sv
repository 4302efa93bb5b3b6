// Scan shift through both chains of the tile's netlist
`timescale 1ns/1ps
module scan_tile_tb;

    reg clk = 1'b0;
    wire [1:0] scan_in;
    wire [1:0] scan_out;
    wire [1:0] done;

    always #5 clk = ~clk;

    dba_tile dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .op_valid   (1'b0),
        .op_first   (1'b0),
        .op_last    (1'b0),
        .op_data    (48'd0),
        .wt_data    (32'd0),
        .cfg_scale  (48'd0),
        .cfg_shift  (5'd0),
        .cfg_relu   (1'b0),
        .cfg_rsd_en (1'b0),
        .rsd_valid  (1'b0),
        .rsd_data   (48'd0),
        .out_valid  (),
        .out_data   ()
    );

    genvar chain;
    generate
        for (chain = 0; chain < 2; chain = chain + 1) begin : chains
            scan_chain_check #(.INDEX(chain)) check (
                .clock    (clk),
                .scan_in  (scan_in[chain]),
                .scan_out (scan_out[chain]),
                .done     (done[chain])
            );
        end
    endgenerate

    initial begin
        wait (&done);
        $display("scan shift: done");
        $finish;
    end

    initial begin
        #100000;
        $error("scan shift: time-out");
        $finish;
    end

endmodule
