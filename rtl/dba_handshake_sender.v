// Sending side of a four-phase handshake with held data
module dba_handshake_sender #(
    parameter WIDTH = 1,
    parameter IDLE_CYCLES = 3,
    parameter IDLE_WIDTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             send,
    input  wire [WIDTH-1:0] send_data,
    input  wire             acknowledge,
    output reg              request,
    output reg  [WIDTH-1:0] held_data,
    output wire             start,
    output wire             busy
);

    // A transfer loads the held data and raises the request, and the request falls when the
    // acknowledge is seen. The next transfer waits for the acknowledge to fall and for the
    // request to have been low for IDLE_CYCLES cycles. That count covers the receiver's echo
    // of a fallen request and its way back here, so that an acknowledge of an earlier transfer,
    // still on its way after a reset of either side, is never taken for the next one.
    wire acknowledge_sync;

    dba_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk      (clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // request low time
    reg [IDLE_WIDTH-1:0] idle_count;
    wire                 idle_done;

    assign idle_done = (idle_count == IDLE_CYCLES);

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_count <= {IDLE_WIDTH{1'b0}};
        end else if (request) begin
            idle_count <= {IDLE_WIDTH{1'b0}};
        end else if (!idle_done) begin
            idle_count <= idle_count + 1'b1;
        end
    end

    // request
    assign start = rst_n & send & ~request & ~acknowledge_sync & idle_done;
    assign busy = request | acknowledge_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    // held data
    // This gate stays shut during reset, and the held data has no reset: a reset of this side
    // must not move the data while the other side may still be taking it.
    wire held_clk;

    dba_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .rst_n       (1'b1),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_data <= send_data;
    end

endmodule
