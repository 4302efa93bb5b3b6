// Worst delay from a COMMAND frame with clear_status to the ring copy of the cleared count
`timescale 1ns/1ps

module ring_bound_tb;

    logic       ring_clk = 0;
    logic       clk = 0;
    logic       ring_rst_n = 0;
    logic       rst_n = 0;
    logic       ring_in_valid = 0;
    logic [7:0] ring_in_data = 0;
    logic       res_valid = 0;
    logic       res_ready = 0;
    logic       res_last = 0;
    wire        ring_out_valid;
    wire  [7:0] ring_out_data;
    wire        config_landed;
    wire        separate_x;
    wire        restart;
    wire        clear_status;

    int bound = 20;
    int seed = 1;
    int ring_cycle = 0;
    int data_edge;
    int command_worst = 0;
    int reset_worst = 0;

    dba_ring_node dut (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .clk                (clk),
        .rst_n              (rst_n),
        .core_status        (5'd0),
        .core_res_valid     (res_valid),
        .core_res_ready     (res_ready),
        .core_res_last      (res_last),
        .core_config_landed (config_landed),
        .core_separate_x    (separate_x),
        .core_restart       (restart),
        .core_clear_status  (clear_status),
        .scan_en            (1'b0)
    );

    // clocks at a random phase
    always #2.0 ring_clk = ~ring_clk;

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("bound=%d", bound));
        #(($urandom(seed) % 889) / 1000.0);
        forever #0.4445 clk = ~clk;
    end

    // one ring frame; data_edge is the edge that samples its data byte
    task automatic frame(input logic [7:0] header, input logic [7:0] data);
        @(posedge ring_clk) #0.5 ring_in_valid = 1;
        ring_in_data = header;
        @(posedge ring_clk) #0.5 ring_in_data = data;
        data_edge = ring_cycle;
        @(posedge ring_clk) #0.5 ring_in_valid = 0;
    endtask

    task automatic last_beats(input int count);
        repeat (count) begin
            @(posedge clk) #0.1 {res_valid, res_ready, res_last} = 3'b111;
            @(posedge clk) #0.1 {res_valid, res_ready, res_last} = 3'b000;
        end
    endtask

    // edges from the reference to the one that loads the cleared copy
    task automatic wait_cleared(input int reference, inout int worst);
        while (dut.count_copy !== 8'd0) begin
            @(posedge ring_clk);
        end
        worst = (ring_cycle - reference > worst) ? ring_cycle - reference : worst;
    endtask

    initial begin
        int reference;

        #50 ring_rst_n = 1;
        rst_n = 1;
        #1000;

        // clear alone, after a CTRL write, or behind a transfer already in flight
        repeat (300) begin
            last_beats(5);
            #(($urandom % 4000) / 100.0);
            case ($urandom % 3)
                1: frame(8'h80, 8'h01);
                2: frame(8'h80, 8'h00);
                default: ;
            endcase
            frame(8'h81, 8'h02);
            wait_cleared(data_edge, command_worst);
        end

        // clear written during a core reset
        repeat (100) begin
            last_beats(5);
            #(($urandom % 4000) / 100.0);
            rst_n = 0;
            #(200 + ($urandom % 4000) / 100.0);
            frame(8'h81, 8'h02);
            #(($urandom % 4000) / 100.0);
            @(negedge clk) rst_n = 1;
            @(posedge ring_clk);
            reference = ring_cycle;
            wait_cleared(reference, reset_worst);
        end

        // A read frame whose header is sampled on edge H reads the copy as loaded on edge H + 1.
        $display("worst edges to the cleared copy: %0d after the COMMAND data byte, %0d after the rise of rst_n",
                 command_worst, reset_worst);
        if (command_worst > bound + 1 || reset_worst > bound + 1) begin
            $error("BOUND FAIL: a read %0d ring_clk cycles after the reference can miss the clear", bound);
        end else begin
            $display("BOUND PASS: a read %0d ring_clk cycles after the reference sees the clear", bound);
        end
        $finish;
    end

endmodule
