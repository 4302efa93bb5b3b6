// Result stream sender
module dba_res_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [127:0] res_data,
    output wire         res_last,

    input  wire         abort,
    input  wire         start,
    input  wire         buffer,

    output reg  [3:0]   read_enable,
    output reg          read_buffer,
    output reg  [7:0]   read_address,
    input  wire [383:0] read_capture,

    output reg          done
);

    // Beat n is read from bank n % 4 of the output buffer at channel 0, row
    // n / 4, and arrives in the bank pair's read register four edges after
    // the request. The port register drives the stream, and a four-entry
    // buffer behind it takes the beats that arrive while the port is held.
    // Reads are issued only while the two have room for every beat in
    // flight, so back-pressure never loses a beat.

    // Registered reset
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Read issue
    // The pair of the beat in flight is kept once for each lane, for the
    // fan-out of the input select.
    reg        active;
    reg [6:0]  issue_count;
    reg [3:0]  flight_valid;
    reg [1:0]  flight_bank_1;
    reg [1:0]  flight_bank_2;
    reg [1:0]  flight_bank_3;
    reg [15:0] flight_bank_4;
    reg        last_row_1;
    reg        last_row_2;
    reg        last_row_3;
    reg        last_row_4;
    reg [2:0]  held;
    reg [2:0]  fill;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg        head_valid;

    wire [3:0] in_flight;
    wire       issue;
    wire       arrive;
    wire       valid_state;
    wire       pop;
    wire       buffer_empty;

    assign in_flight    = {3'b000, flight_valid[0]} + {3'b000, flight_valid[1]} +
                          {3'b000, flight_valid[2]} + {3'b000, flight_valid[3]};
    assign issue        = active & ~issue_count[6] & ({1'b0, held} + in_flight < 4'd5);
    assign arrive       = flight_valid[3];
    assign valid_state  = head_valid & local_rst_n;
    assign pop          = valid_state & res_ready;
    assign buffer_empty = fill == 3'd0;

    // Buffer moves with and without a pop
    // res_ready arrives late in the cycle, so both outcomes are worked out
    // from registers and it only picks one of them.
    wire       head_load_held;
    wire       to_buffer_held;
    wire       to_buffer_popped;
    wire       from_buffer_popped;
    wire [2:0] fill_held;
    wire [2:0] fill_popped;

    assign head_load_held     = ~head_valid & arrive;
    assign to_buffer_held     = arrive & head_valid;
    assign to_buffer_popped   = arrive & ~buffer_empty;
    assign from_buffer_popped = ~buffer_empty;
    assign fill_held          = fill + {2'b00, to_buffer_held};
    assign fill_popped        = fill + {2'b00, to_buffer_popped} - {2'b00, from_buffer_popped};

    wire head_load;
    wire to_buffer;
    wire from_buffer;

    assign head_load   = pop ? (arrive | ~buffer_empty) : head_load_held;
    assign to_buffer   = pop ? to_buffer_popped : to_buffer_held;
    assign from_buffer = pop & from_buffer_popped;

    always @(posedge clk) begin
        if (!local_rst_n || abort) begin
            active        <= 1'b0;
            issue_count   <= 7'd0;
            flight_valid  <= 4'd0;
            held          <= 3'd0;
            fill          <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            head_valid    <= 1'b0;
            read_enable   <= 4'd0;
            done          <= 1'b0;
        end else begin
            flight_valid <= {flight_valid[2:0], issue};
            read_enable  <= {4{issue}} & (4'd1 << issue_count[1:0]);
            held         <= held + {2'b00, arrive} - {2'b00, pop};
            fill         <= pop ? fill_popped : fill_held;
            head_valid   <= pop ? (arrive | ~buffer_empty) : (head_valid | arrive);
            done         <= pop & res_last;

            if (start) begin
                active      <= 1'b1;
                issue_count <= 7'd0;
            end else if (issue) begin
                issue_count <= issue_count + 1'b1;
            end

            if (pop & res_last) begin
                active <= 1'b0;
            end

            if (to_buffer) begin
                write_pointer <= write_pointer + 1'b1;
            end

            if (from_buffer) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            read_buffer <= buffer;
        end
        read_address  <= {4'd0, issue_count[5:2]};
        flight_bank_1 <= issue_count[1:0];
        flight_bank_2 <= flight_bank_1;
        flight_bank_3 <= flight_bank_2;
        flight_bank_4 <= {8{flight_bank_3}};
        last_row_1    <= issue_count[5:2] == 4'd15;
        last_row_2    <= last_row_1;
        last_row_3    <= last_row_2;
        last_row_4    <= last_row_3;
    end

    // Arriving beat
    wire [95:0] arrival;
    wire        arrival_last;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : arrival_lane
            assign arrival[12*lane +: 12] = read_capture[96*flight_bank_4[2*lane +: 2] + 12*lane +: 12];
        end
    endgenerate

    assign arrival_last = (flight_bank_4[1:0] == 2'd3) & last_row_4;

    // Beat buffer
    wire [383:0] entry_data;
    wire [3:0]   entry_last;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : entry
            wire entry_clk;

            dba_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (to_buffer & (write_pointer == i)),
                .test_enable (scan_en),
                .rst_n       (local_rst_n),
                .gated_clk   (entry_clk)
            );

            reg [95:0] data;
            reg        last;

            always @(posedge entry_clk) begin
                data <= arrival;
                last <= arrival_last;
            end

            assign entry_data[96*i +: 96] = data;
            assign entry_last[i]          = last;
        end
    endgenerate

    // Port register
    wire head_clk;

    dba_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (head_clk)
    );

    reg [95:0] head_data;
    reg        head_last;

    always @(posedge head_clk) begin
        head_data <= buffer_empty ? arrival : entry_data[96*read_pointer +: 96];
        head_last <= buffer_empty ? arrival_last : entry_last[read_pointer];
    end

    // The raw synchronizer output only gates the port, as in the receivers
    assign res_valid = valid_state & rst_n;
    assign res_last  = head_last & res_valid;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : result_lane
            assign res_data[16*lane +: 16] = {{4{head_data[12*lane+11]}}, head_data[12*lane +: 12]};
        end
    endgenerate

endmodule
