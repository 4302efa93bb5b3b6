// Weight stream parser
module dba_wgt_rx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         wgt_valid,
    output wire         wgt_ready,
    input  wire [63:0]  wgt_data,
    input  wire         wgt_last,

    input  wire         config_landed,
    input  wire         discarding,
    input  wire         abort,
    input  wire         tile_running,
    output reg          record_error,

    output wire [199:0] kernel,

    output reg  [1:0]   bank_full,
    output reg  [41:0]  bank_header,
    input  wire [1:0]   bank_release,

    output reg          bank_write,
    output reg          bank_write_select,
    output reg  [7:0]   bank_write_address,
    output reg  [127:0] bank_write_data
);

    // Beats are taken into a register and parsed in the next cycle. A header
    // stops the stream for two cycles while it is decoded and the record's
    // length is worked out, and a kernel record is then held until no layer
    // is waiting or running, so that the running program keeps its kernel.
    // Scale and weight beats are paired into 128-bit words of the weight bank
    // that the sequencer is not using, and the layer header goes into a
    // register beside that bank.

    localparam [2:0] PHASE_HEADER = 3'd0;
    localparam [2:0] PHASE_DECODE = 3'd1;
    localparam [2:0] PHASE_SIZE   = 3'd2;
    localparam [2:0] PHASE_HOLD   = 3'd3;
    localparam [2:0] PHASE_BODY   = 3'd4;
    localparam [2:0] PHASE_CLOSE  = 3'd5;

    // Registered reset and control
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    reg landed;
    reg discard_seen;
    reg abort_seen;
    reg running_seen;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            landed       <= 1'b0;
            discard_seen <= 1'b1;
            abort_seen   <= 1'b1;
            running_seen <= 1'b0;
        end else begin
            landed       <= config_landed;
            discard_seen <= discarding;
            abort_seen   <= abort;
            running_seen <= tile_running;
        end
    end

    // Parser state
    reg [2:0]  phase;
    reg        own_error;
    reg        beat_full;
    reg [8:0]  accept_index;
    reg [8:0]  beat_index;
    reg [8:0]  record_final;
    reg        record_kernel;
    reg        write_bank;
    reg [63:0] beat_data;
    reg        beat_last;
    reg        beat_header;
    reg [3:0]  beat_high;
    reg [7:0]  beat_word;

    wire dropping;
    wire ready_state;
    wire take;

    // The raw synchronizer output only gates the port, as in the load receiver
    assign dropping    = discard_seen | own_error;
    assign ready_state = landed & local_rst_n & (dropping | (~abort_seen & (((phase == PHASE_HEADER) & ~bank_full[write_bank]) | (phase == PHASE_BODY))));
    assign wgt_ready   = ready_state & rst_n;
    assign take        = wgt_valid & ready_state & ~dropping;

    // Header decode
    wire [3:0] header_kind;
    wire [1:0] header_layer;
    wire [3:0] header_cin_m1;
    wire [3:0] header_cout_m1;
    wire [1:0] header_residual;
    wire       header_save;
    wire       header_last;
    wire       header_bad;
    wire [6:0] header_group_channels;

    assign header_kind     = beat_data[3:0];
    assign header_layer    = beat_data[5:4];
    assign header_cin_m1   = beat_data[9:6];
    assign header_cout_m1  = beat_data[13:10];
    assign header_residual = beat_data[16:15];
    assign header_save     = beat_data[23];
    assign header_last     = beat_data[24];

    // A kernel record inside an open program could never be taken, and the
    // later groups of a saving layer with residual x would read the new x.
    reg program_open;

    assign header_bad = beat_last |
                        ((header_kind != 4'd1) & (header_kind != 4'd2)) |
                        ((header_kind == 4'd1) & program_open) |
                        ((header_kind == 4'd2) & ((header_layer == 2'd3) | (header_residual == 2'd3) |
                                                  ((header_layer != 2'd0) & ((header_cin_m1 != 4'd0) | (header_cout_m1 != 4'd0))) |
                                                  (header_save & (header_residual == 2'd2) & (header_cout_m1[3:2] != 2'd0))));

    assign header_group_channels = ({5'd0, header_cout_m1[3:2]} + 7'd1) * ({3'd0, header_cin_m1} + 7'd1);

    // Beat decode
    wire decode;
    wire body;
    wire final_beat;
    wire frame_error;
    wire pair_high;

    assign decode       = beat_full & beat_header;
    assign body         = beat_full & ~beat_header;
    assign final_beat   = beat_index == record_final;
    assign frame_error  = (decode & header_bad) | (body & (beat_last != final_beat));
    assign pair_high    = beat_high[0];

    always @(posedge clk) begin
        if (!local_rst_n || abort_seen) begin
            phase        <= PHASE_HEADER;
            own_error    <= 1'b0;
            beat_full    <= 1'b0;
            beat_header  <= 1'b0;
            accept_index <= 9'd0;
            write_bank   <= 1'b0;
            record_error <= 1'b0;
        end else begin
            record_error <= frame_error & ~own_error;
            beat_full    <= take;
            beat_header  <= take & (phase == PHASE_HEADER);

            if (frame_error) begin
                own_error <= 1'b1;
            end

            if (take) begin
                accept_index <= accept_index + 1'b1;
            end

            case (phase)
                PHASE_HEADER: begin
                    if (take) begin
                        phase <= PHASE_DECODE;
                    end
                end
                PHASE_DECODE: begin
                    phase <= PHASE_SIZE;
                end
                PHASE_SIZE: begin
                    phase <= record_kernel ? PHASE_HOLD : PHASE_BODY;
                end
                PHASE_HOLD: begin
                    if (~running_seen & (bank_full == 2'b00)) begin
                        phase <= PHASE_BODY;
                    end
                end
                PHASE_BODY: begin
                    if (take & (accept_index == record_final)) begin
                        phase <= PHASE_CLOSE;
                    end
                end
                default: begin
                    phase        <= PHASE_HEADER;
                    accept_index <= 9'd0;
                    if (~record_kernel) begin
                        write_bank <= ~write_bank;
                    end
                end
            endcase
        end
    end

    // Bank bookkeeping
    wire record_done;

    always @(posedge clk) begin
        if (!local_rst_n || abort_seen) begin
            program_open <= 1'b0;
        end else if (decode & (header_kind == 4'd2)) begin
            program_open <= ~header_last;
        end
    end

    assign record_done = body & final_beat & ~frame_error & ~own_error & ~record_kernel;

    always @(posedge clk) begin
        if (!local_rst_n || abort_seen) begin
            bank_full <= 2'b00;
        end else begin
            bank_full <= (bank_full & ~bank_release) | ({2{record_done}} & {write_bank, ~write_bank});
        end
    end

    // Record length, a cycle after the decode: 9 entries for each group and
    // input channel, two entries a beat
    reg       record_weights;
    reg [6:0] record_group_channels;

    wire [9:0] record_entries;

    assign record_entries = {record_group_channels, 3'b000} + {3'b000, record_group_channels};

    always @(posedge clk) begin
        if (decode) begin
            record_kernel         <= header_kind == 4'd1;
            record_weights        <= (header_kind == 4'd2) & (header_layer == 2'd0);
            record_group_channels <= header_group_channels;
        end
        if (phase == PHASE_SIZE) begin
            record_final <= record_weights ? (9'd4 + record_entries[9:1] + {8'd0, record_entries[0]}) : 9'd4;
        end
    end

    always @(posedge clk) begin
        if (decode & (header_kind == 4'd2)) begin
            if (write_bank) begin
                bank_header[41:21] <= beat_data[24:4];
            end else begin
                bank_header[20:0] <= beat_data[24:4];
            end
        end
    end

    // Beat register
    wire beat_clk;

    dba_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (beat_clk)
    );

    // Word of the beat, and the upper-half flag kept four times for its fan-out.
    // Scale beats 2 and 4 and the odd weight beats close a word.
    wire [8:0] accept_weight;

    assign accept_weight = accept_index - 9'd5;

    always @(posedge beat_clk) begin
        beat_data  <= wgt_data;
        beat_last  <= wgt_last;
        beat_index <= accept_index;
        beat_high  <= {4{~accept_index[0]}};
        beat_word  <= (accept_index > 9'd4) ? accept_weight[8:1] : {7'b1111111, accept_index[2]};
    end

    // Kernel taps
    wire [3:0] kernel_load;

    assign kernel_load = {4{body & record_kernel & ~own_error}} & (4'd1 << beat_index[1:0] - 2'd1);

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : kernel_beat
            wire kernel_clk;

            dba_clock_gate u_kernel_gate (
                .clk         (clk),
                .enable      (kernel_load[b]),
                .test_enable (scan_en),
                .rst_n       (local_rst_n),
                .gated_clk   (kernel_clk)
            );

            if (b < 3) begin : full_beat
                reg [63:0] taps;

                always @(posedge kernel_clk) begin
                    taps <= beat_data;
                end

                assign kernel[64*b +: 64] = taps;
            end else begin : tap_24
                reg [7:0] tap;

                always @(posedge kernel_clk) begin
                    tap <= beat_data[7:0];
                end

                assign kernel[199:192] = tap;
            end
        end
    endgenerate

    // Word assembly
    wire       layer_body;
    wire       write_now;

    assign layer_body    = body & ~record_kernel & ~own_error & ~frame_error;
    assign write_now     = layer_body & (pair_high | final_beat);

    wire low_clk;

    dba_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (layer_body & ~pair_high),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (low_clk)
    );

    reg [63:0] low_half;

    always @(posedge low_clk) begin
        low_half <= beat_data;
    end

    always @(posedge clk) begin
        if (!local_rst_n) begin
            bank_write <= 1'b0;
        end else begin
            bank_write <= write_now;
        end
    end

    wire write_clk;

    dba_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_now),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (write_clk)
    );

    genvar q;
    generate
        for (q = 0; q < 2; q = q + 1) begin : entry
            always @(posedge write_clk) begin
                bank_write_data[32*q +: 32]      <= beat_high[q] ? low_half[32*q +: 32] : beat_data[32*q +: 32];
                bank_write_data[64 + 32*q +: 32] <= beat_high[2+q] ? beat_data[32*q +: 32] : 32'd0;
            end
        end
    endgenerate

    always @(posedge write_clk) begin
        bank_write_select  <= write_bank;
        bank_write_address <= beat_word;
    end

endmodule
