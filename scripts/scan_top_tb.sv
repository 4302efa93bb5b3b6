// Scan shift through all 17 chains of the top's netlist, the tiles' netlists inside
`timescale 1ns/1ps
module scan_top_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    wire [16:0] scan_in;
    wire [16:0] scan_out;
    wire [16:0] done;

    // both clocks at the tester's 100 MHz
    always #5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    dba_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .load_valid     (1'b0),
        .load_ready     (),
        .load_data      (128'd0),
        .load_last      (1'b0),
        .wgt_valid      (1'b0),
        .wgt_ready      (),
        .wgt_data       (64'd0),
        .wgt_last       (1'b0),
        .res_valid      (),
        .res_ready      (1'b0),
        .res_data       (),
        .res_last       (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  ()
    );

    genvar chain;
    generate
        for (chain = 0; chain < 17; chain = chain + 1) begin : chains
            scan_chain_check #(.INDEX(chain)) check (
                .clock    (chain < 16 ? clk : ring_clk),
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
