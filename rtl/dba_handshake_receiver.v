// Receiving side of a four-phase handshake with held data
module dba_handshake_receiver (
    input  wire clk,
    input  wire rst_n,
    input  wire request,
    output reg  acknowledge,
    output wire take
);

    // The acknowledge echoes the synchronized request. The held data is taken only on a rise
    // of the request seen after our own reset. A request that is already high when the reset
    // ends is acknowledged without being taken, because its sender may drop it and change the
    // data at any moment, and the sender then starts again.
    wire request_sync;

    dba_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    reg armed;

    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            armed <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            armed <= armed | ~request_sync;
        end
    end

    assign take = rst_n & armed & request_sync & ~acknowledge;

endmodule
