// Register ring node: ring registers on ring_clk, crossings to and from the core
module dba_ring_node (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       ring_in_valid,
    input  wire [7:0] ring_in_data,
    output wire       ring_out_valid,
    output wire [7:0] ring_out_data,

    input  wire       clk,
    input  wire       rst_n,
    input  wire [4:0] core_status,
    output reg        core_config_landed,
    output reg        core_separate_x,
    output wire       core_restart,
    output wire       core_clear_status,

    input  wire       scan_en
);

    // Every ring byte passes an input and an output register, so a frame leaves two cycles
    // after it entered. A frame for this node reads or writes the ring registers while its data
    // byte sits in the input register. The configuration and any pending commands cross to clk
    // as one handshake transfer, sent again after a ring reset and whenever the core reports
    // config_wait, and the core's status crosses back by a second handshake that never stops.

    localparam ADDR_CTRL = 4'd0;
    localparam ADDR_COMMAND = 4'd1;
    localparam ADDR_STATUS = 4'd2;

    // input register
    reg       in_valid;
    reg       in_second;
    reg [7:0] in_byte;
    wire      in_clk;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
            in_second <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
            in_second <= ring_in_valid & in_valid & ~in_second;
        end
    end

    dba_clock_gate u_in_gate (
        .clk         (ring_clk),
        .enable      (ring_in_valid),
        .test_enable (scan_en),
        .rst_n       (ring_rst_n),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        in_byte <= ring_in_data;
    end

    // header of the frame in flight
    wire       in_header;
    wire       in_data;
    wire [2:0] in_hop;
    reg        frame_write;
    reg        frame_here;
    reg  [3:0] frame_addr;
    wire       header_clk;

    assign in_header = in_valid & ~in_second;
    assign in_data = in_valid & in_second;
    assign in_hop = in_byte[6:4];

    dba_clock_gate u_header_gate (
        .clk         (ring_clk),
        .enable      (in_header),
        .test_enable (scan_en),
        .rst_n       (ring_rst_n),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        frame_write <= in_byte[7];
        frame_here <= (in_hop == 3'd0);
        frame_addr <= in_byte[3:0];
    end

    // register access on the data byte
    wire write_access;
    wire write_ctrl;
    wire write_command;

    assign write_access = in_data & frame_here & frame_write;
    assign write_ctrl = write_access & (frame_addr == ADDR_CTRL);
    assign write_command = write_access & (frame_addr == ADDR_COMMAND);

    // ring registers
    reg  ctrl_separate_x;
    reg  pending_restart;
    reg  pending_clear;
    wire config_start;
    wire register_clk;

    dba_clock_gate u_register_gate (
        .clk         (ring_clk),
        .enable      (write_ctrl | write_command | config_start),
        .test_enable (scan_en),
        .rst_n       (ring_rst_n),
        .gated_clk   (register_clk)
    );

    // A command written in the cycle where a transfer starts stays pending for the next one.
    always @(posedge register_clk) begin
        if (!ring_rst_n) begin
            ctrl_separate_x <= 1'b0;
            pending_restart <= 1'b0;
            pending_clear <= 1'b0;
        end else begin
            if (write_ctrl) begin
                ctrl_separate_x <= in_byte[0];
            end
            pending_restart <= (pending_restart & ~config_start) | (write_command & in_byte[0]);
            pending_clear <= (pending_clear & ~config_start) | (write_command & in_byte[1]);
        end
    end

    // read value after the write
    reg [5:0] status_copy;
    reg [7:0] register_value;

    always @(*) begin
        case (frame_addr)
            ADDR_CTRL: begin
                register_value = {7'd0, write_ctrl ? in_byte[0] : ctrl_separate_x};
            end
            ADDR_STATUS: begin
                register_value = {2'd0, status_copy};
            end
            default: begin
                register_value = 8'd0;
            end
        endcase
    end

    // output register
    reg  [7:0] out_byte;
    reg        out_valid;
    wire [2:0] out_hop;
    wire [7:0] out_next;
    wire       out_clk;

    assign out_hop = in_hop - 3'd1;
    assign out_next = !in_second ? {in_byte[7], out_hop, in_byte[3:0]} :
                      frame_here ? register_value :
                      in_byte;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    dba_clock_gate u_out_gate (
        .clk         (ring_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .rst_n       (ring_rst_n),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!ring_rst_n) begin
            out_byte <= 8'd0;
        end else begin
            out_byte <= out_next;
        end
    end

    assign ring_out_valid = out_valid & ring_rst_n;
    assign ring_out_data = out_byte;

    // configuration sender
    wire       config_request;
    wire       config_acknowledge;
    wire [2:0] config_held;
    wire       config_busy;
    wire       config_changed;
    wire       status_config_wait;
    reg        replay_pending;
    reg        status_new;

    assign config_changed = (ctrl_separate_x != config_held[2]);
    assign status_config_wait = status_new & status_copy[5];

    // The replay is due once the ring reset ends. A config_wait that arrives while a transfer
    // is in flight is ignored, because that transfer lands or the next status asks again.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            replay_pending <= 1'b1;
        end else begin
            replay_pending <= (replay_pending & ~config_start) | (status_config_wait & ~config_busy);
        end
    end

    // Three idle ring cycles cover the core's echo of a fallen request, at most three core
    // cycles, with a cycle to spare.
    dba_handshake_sender #(
        .WIDTH       (3),
        .IDLE_CYCLES (3),
        .IDLE_WIDTH  (2)
    ) u_config_sender (
        .clk         (ring_clk),
        .rst_n       (ring_rst_n),
        .scan_en     (scan_en),
        .send        (replay_pending | pending_restart | pending_clear | config_changed),
        .send_data   ({ctrl_separate_x, pending_restart, pending_clear}),
        .acknowledge (config_acknowledge),
        .request     (config_request),
        .held_data   (config_held),
        .start       (config_start),
        .busy        (config_busy)
    );

    // status receiver
    wire       status_request;
    wire       status_acknowledge;
    wire [5:0] status_held;
    wire       status_take;
    wire       status_clk;

    dba_handshake_receiver u_status_receiver (
        .clk         (ring_clk),
        .rst_n       (ring_rst_n),
        .request     (status_request),
        .acknowledge (status_acknowledge),
        .take        (status_take)
    );

    dba_clock_gate u_status_gate (
        .clk         (ring_clk),
        .enable      (status_take),
        .test_enable (scan_en),
        .rst_n       (ring_rst_n),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk) begin
        if (!ring_rst_n) begin
            status_copy <= 6'd0;
        end else begin
            status_copy <= status_held;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            status_new <= 1'b0;
        end else begin
            status_new <= status_take;
        end
    end

    // configuration receiver
    wire config_take;
    wire landed_clk;
    reg  restart_pulse;
    reg  clear_pulse;

    dba_handshake_receiver u_config_receiver (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (config_request),
        .acknowledge (config_acknowledge),
        .take        (config_take)
    );

    dba_clock_gate u_landed_gate (
        .clk         (clk),
        .enable      (config_take),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gated_clk   (landed_clk)
    );

    always @(posedge landed_clk) begin
        if (!rst_n) begin
            core_config_landed <= 1'b0;
            core_separate_x <= 1'b0;
        end else begin
            core_config_landed <= 1'b1;
            core_separate_x <= config_held[2];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            restart_pulse <= 1'b0;
            clear_pulse <= 1'b0;
        end else begin
            restart_pulse <= config_take & config_held[1];
            clear_pulse <= config_take & config_held[0];
        end
    end

    assign core_restart = restart_pulse & rst_n;
    assign core_clear_status = clear_pulse & rst_n;

    // status sender
    // After 20 idle cycles the acknowledge that the sender looks at was sampled 19 core cycles
    // (16.9 ns) after the request fell, later than the ring side's echo of the fallen request,
    // which takes at most three ring cycles (12 ns).
    dba_handshake_sender #(
        .WIDTH       (6),
        .IDLE_CYCLES (20),
        .IDLE_WIDTH  (5)
    ) u_status_sender (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .send        (1'b1),
        .send_data   ({~core_config_landed, core_status}),
        .acknowledge (status_acknowledge),
        .request     (status_request),
        .held_data   (status_held),
        .start       (),
        .busy        ()
    );

endmodule
