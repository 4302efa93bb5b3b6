// No control output of dba_top is unknown once a reset has acted, from an all-X start
`timescale 1ns/1ps
module reset_known_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg ring_in_valid = 1'b0;
    reg [7:0] ring_in_data = 8'd0;
    wire load_ready;
    wire wgt_ready;
    wire res_valid;
    wire res_last;
    wire ring_out_valid;
    wire [16:0] scan_out;

    // clk at the period of the release under check, +period_ns
    initial begin : clock_core
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.889;
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always #2 ring_clk = ~ring_clk;

    dba_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out),
        .load_valid     (1'b0),
        .load_ready     (load_ready),
        .load_data      (128'd0),
        .load_last      (1'b0),
        .wgt_valid      (1'b0),
        .wgt_ready      (wgt_ready),
        .wgt_data       (64'd0),
        .wgt_last       (1'b0),
        .res_valid      (res_valid),
        .res_ready      (1'b1),
        .res_data       (),
        .res_last       (res_last),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  ()
    );

    // Each domain's window opens at the third edge after its reset input falls: two edges
    // through the synchronizer, and one for the registers that use it synchronously.
    integer core_edges = -1;
    integer ring_edges = -1;
    integer core_checked = 0;
    integer ring_checked = 0;
    integer unknown = 0;
    integer ready_cycle = -1;
    integer ring_out_frames = 0;

    always @(posedge clk) begin
        if (core_edges >= 0) begin
            core_edges = core_edges + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_edges >= 0) begin
            ring_edges = ring_edges + 1;
        end
    end

    always @(negedge clk) begin
        if (core_edges >= 3) begin
            core_checked = core_checked + 1;
            if (^{load_ready, wgt_ready, res_valid, res_last} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 8) begin
                    $display("%0.1f ns, clk edge %0d: load_ready %b wgt_ready %b res_valid %b res_last %b",
                        $realtime, core_edges, load_ready, wgt_ready, res_valid, res_last);
                end
            end
            if (ready_cycle < 0 && load_ready === 1'b1 && wgt_ready === 1'b1) begin
                ready_cycle = core_edges;
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges >= 3) begin
            ring_checked = ring_checked + 1;
            if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
                unknown = unknown + 1;
                if (unknown <= 8) begin
                    $display("%0.1f ns, ring_clk edge %0d: ring_out_valid %b", $realtime, ring_edges, ring_out_valid);
                end
            end
            if (ring_out_valid === 1'b1) begin
                ring_out_frames = ring_out_frames + 1;
            end
        end
    end

    // ring frame on two ring_clk cycles
    task ring_frame(input [7:0] header, input [7:0] data);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = header;
            @(negedge ring_clk);
            ring_in_data = data;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'd0;
        end
    endtask

    // Power-up: a few cycles from X, both resets together for 8 ring_clk cycles, then
    // COMMAND.restart after the ring master's wait, and idle streams.
    initial begin
        repeat (3) @(posedge clk);
        @(negedge ring_clk);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_edges = 0;
        ring_edges = 0;
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        ring_frame(8'h81, 8'h01);
        repeat (400) @(posedge clk);

        $display("checked %0d clk and %0d ring_clk cycles from the reset's third edge", core_checked, ring_checked);
        $display("load_ready and wgt_ready first high at clk edge %0d; ring_out_valid high in %0d cycles",
            ready_cycle, ring_out_frames);
        $display("scan_out after the run: %b", scan_out);
        if (unknown) begin
            $error("%0d samples with a control output unknown", unknown);
        end else if (core_checked == 0 || ring_checked == 0) begin
            $error("nothing was checked");
        end else begin
            $display("reset known: pass");
        end
        $finish;
    end

endmodule
