// Layer sequencer and bank scheduler
module dba_seq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         restart,
    input  wire         clear_status,
    output wire [4:0]   status,

    output reg          discarding,
    output reg          abort,
    output reg          tile_running,
    output reg          tile_end,

    input  wire         load_started,
    input  wire         load_finished,
    input  wire         load_error,
    input  wire         load_observation_write,
    input  wire [7:0]   load_observation_address,
    input  wire [47:0]  load_observation_data,

    input  wire         record_error,
    input  wire [1:0]   bank_full,
    input  wire [41:0]  bank_header,
    output reg  [1:0]   bank_release,
    input  wire         bank_write,
    input  wire         bank_write_select,
    input  wire [7:0]   bank_write_address,

    output wire [1:0]   wbank_enable,
    output wire [1:0]   wbank_write,
    output wire [15:0]  wbank_address,

    output reg          obank_enable,
    output reg          obank_write,
    output reg  [7:0]   obank_address,
    output wire [63:0]  obank_write_data,

    output reg          tap_valid,
    output reg          tap_first,
    output reg          tap_last,
    output reg          tap_residual,
    output reg          tap_read,
    output reg          tap_buffer,
    output reg  [7:0]   tap_address,
    output reg  [2:0]   tap_shift,
    output reg          tap_row_ok,
    output reg  [1:0]   tap_entry,
    output reg  [4:0]   tap_kernel_index,
    output reg  [1:0]   tap_group,
    output reg          weight_read,
    output reg          weight_bank,
    output reg  [1:0]   scale_load,

    output reg          layer_start,
    output wire         layer_kernel,
    output wire [4:0]   layer_shift,
    output wire         layer_relu,
    output wire         layer_residual_enable,
    output wire         layer_destination,
    output wire [3:0]   layer_cout_m1,
    output wire         layer_save,

    output reg          residual_read,
    output reg  [2:0]   residual_group,

    input  wire         group_done,
    input  wire         save_pending,
    input  wire [7:0]   save_address,
    input  wire [47:0]  save_data,
    output wire         save_take,

    output reg          result_start,
    output reg          result_buffer,
    input  wire         result_done
);

    // The tile state runs IDLE, LOAD, RUN and UNLOAD. In RUN each layer waits
    // for its record in the next weight bank, reads its two scale words, and
    // then issues one tap a cycle over rows, groups, input channels and
    // offsets. A group that starts a row waits until the row's residual has
    // been read into the tiles' residual registers, and a layer ends only
    // when its last result and save writes have left the collector, so
    // consecutive layers never meet on a bank. The observation bank takes
    // load writes, then save writes, then residual reads, one a cycle.

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_LOAD   = 2'd1;
    localparam [1:0] STATE_RUN    = 2'd2;
    localparam [1:0] STATE_UNLOAD = 2'd3;

    localparam [1:0] PHASE_WAIT  = 2'd0;
    localparam [1:0] PHASE_START = 2'd1;
    localparam [1:0] PHASE_TAPS  = 2'd2;
    localparam [1:0] PHASE_DRAIN = 2'd3;

    // Registered reset
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Status and discarding
    // After a restart the abort is held for 31 cycles, so that taps still in
    // the tiles drain while the collector ignores them.
    reg       abort_sticky;
    reg       load_error_sticky;
    reg       record_error_sticky;
    reg [4:0] abort_count;
    reg [1:0] state;

    // The ring node gates its command pulses with the raw synchronizer
    // output, so they are registered here before they fan out.
    reg restart_seen;
    reg clear_seen;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            restart_seen <= 1'b0;
            clear_seen   <= 1'b0;
        end else begin
            restart_seen <= restart;
            clear_seen   <= clear_status;
        end
    end

    wire discard_next;

    assign discard_next = (discarding & ~restart_seen) | load_error | record_error;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            abort_sticky        <= 1'b1;
            load_error_sticky   <= 1'b0;
            record_error_sticky <= 1'b0;
            discarding          <= 1'b1;
            abort               <= 1'b1;
            abort_count         <= 5'd0;
        end else begin
            abort_sticky        <= abort_sticky & ~clear_seen;
            load_error_sticky   <= (load_error_sticky & ~clear_seen) | load_error;
            record_error_sticky <= (record_error_sticky & ~clear_seen) | record_error;
            discarding          <= discard_next;
            abort               <= discard_next | restart_seen | (abort_count > 5'd1);
            if (restart_seen) begin
                abort_count <= 5'd31;
            end else if (abort_count != 5'd0) begin
                abort_count <= abort_count - 1'b1;
            end
        end
    end

    assign status = {state != STATE_IDLE, record_error_sticky, load_error_sticky, discarding, abort_sticky};

    // Layer registers
    reg        run_bank;
    reg [1:0]  layer_kind;
    reg [3:0]  layer_cin;
    reg [3:0]  layer_cout;
    reg        layer_source;
    reg [1:0]  layer_residual;
    reg [4:0]  layer_shift_value;
    reg        layer_relu_value;
    reg        layer_save_value;
    reg        layer_last;

    wire [20:0] header;

    assign header = run_bank ? bank_header[41:21] : bank_header[20:0];

    assign layer_kernel          = layer_kind != 2'd0;
    assign layer_shift           = layer_shift_value;
    assign layer_relu            = layer_relu_value;
    assign layer_residual_enable = layer_residual != 2'd0;
    assign layer_destination     = ~layer_source;
    assign layer_cout_m1         = layer_cout;
    assign layer_save            = layer_save_value;

    // Loop counters
    reg [1:0] phase;
    reg       start_step;
    reg [3:0] row;
    reg [1:0] group;
    reg [3:0] channel;
    reg [2:0] dy_index;
    reg [2:0] dx_index;
    reg [4:0] kernel_index;
    reg [9:0] entry;
    reg [2:0] groups_pending;

    wire [2:0] span;
    wire       last_dx;
    wire       last_dy;
    wire       last_channel;
    wire       last_group;
    wire       last_row;
    wire [5:0] source_row;
    wire       row_ok;

    assign span         = layer_kernel ? 3'd4 : 3'd2;
    assign last_dx      = dx_index == span;
    assign last_dy      = dy_index == span;
    assign last_channel = channel == layer_cin;
    assign last_group   = group == layer_cout[3:2];
    assign last_row     = row == 4'd15;
    assign source_row   = {2'b00, row} + {3'b000, dy_index} - (layer_kernel ? 6'd2 : 6'd1);
    assign row_ok       = source_row[5:4] == 2'b00;

    // Residual bookkeeping
    reg [3:0] residual_count;
    reg [3:0] residual_row;
    reg [1:0] residual_block;

    wire first_tap;
    wire last_tap;
    wire deliver;
    wire stall;
    wire issue;

    assign first_tap = (channel == 4'd0) & (dy_index == 3'd0) & (dx_index == 3'd0);
    assign last_tap  = last_channel & last_dy & last_dx;
    assign deliver   = first_tap & (group == 2'd0) & layer_residual_enable;
    assign stall     = deliver & ~residual_count[3];
    assign issue     = (state == STATE_RUN) & (phase == PHASE_TAPS) & ~stall & ~abort;

    // Tile state and layer loop
    wire layer_ready;
    wire drained;

    assign layer_ready = run_bank ? bank_full[1] : bank_full[0];
    assign drained     = (groups_pending == 3'd0) & ~save_pending;

    always @(posedge clk) begin
        if (!local_rst_n || abort) begin
            state          <= STATE_IDLE;
            phase          <= PHASE_WAIT;
            run_bank       <= 1'b0;
            groups_pending <= 3'd0;
            bank_release   <= 2'b00;
            layer_start    <= 1'b0;
            result_start   <= 1'b0;
            tile_end       <= 1'b0;
            tile_running   <= 1'b0;
        end else begin
            bank_release <= 2'b00;
            layer_start  <= 1'b0;
            result_start <= 1'b0;
            tile_end     <= 1'b0;
            tile_running <= state == STATE_RUN;

            groups_pending <= groups_pending + {2'b00, issue & last_tap} - {2'b00, group_done};

            case (state)
                STATE_IDLE: begin
                    if (load_started) begin
                        state <= STATE_LOAD;
                    end
                end
                STATE_LOAD: begin
                    if (load_finished) begin
                        state <= STATE_RUN;
                        phase <= PHASE_WAIT;
                    end
                end
                STATE_RUN: begin
                    case (phase)
                        PHASE_WAIT: begin
                            if (layer_ready) begin
                                phase       <= PHASE_START;
                                layer_start <= 1'b1;
                            end
                        end
                        PHASE_START: begin
                            if (start_step) begin
                                phase <= PHASE_TAPS;
                            end
                        end
                        PHASE_TAPS: begin
                            if (issue & last_tap & last_group & last_row) begin
                                phase <= PHASE_DRAIN;
                            end
                        end
                        default: begin
                            if (drained) begin
                                bank_release <= run_bank ? 2'b10 : 2'b01;
                                run_bank     <= ~run_bank;
                                phase        <= PHASE_WAIT;
                                if (layer_last) begin
                                    state        <= STATE_UNLOAD;
                                    result_start <= 1'b1;
                                end
                            end
                        end
                    endcase
                end
                default: begin
                    if (result_done) begin
                        state    <= STATE_IDLE;
                        tile_end <= 1'b1;
                    end
                end
            endcase
        end
    end

    // The header is copied on every waiting cycle, so the copy does not wait
    // for the bank flag. The last copy is the one of the bank that is ready.
    always @(posedge clk) begin
        if ((state == STATE_RUN) & (phase == PHASE_WAIT)) begin
            layer_kind        <= header[1:0];
            layer_cin         <= header[5:2];
            layer_cout        <= header[9:6];
            layer_source      <= header[10];
            layer_residual    <= header[12:11];
            layer_shift_value <= header[17:13];
            layer_relu_value  <= header[18];
            layer_save_value  <= header[19];
            layer_last        <= header[20];
            result_buffer     <= ~header[10];
        end
    end

    // Tap counters
    always @(posedge clk) begin
        if (phase == PHASE_WAIT) begin
            start_step   <= 1'b0;
            row          <= 4'd0;
            group        <= 2'd0;
            channel      <= 4'd0;
            dy_index     <= 3'd0;
            dx_index     <= 3'd0;
            kernel_index <= 5'd0;
            entry        <= 10'd0;
        end else begin
            if (phase == PHASE_START) begin
                start_step <= 1'b1;
            end
            if (issue) begin
                dx_index     <= last_dx ? 3'd0 : dx_index + 1'b1;
                kernel_index <= (last_dx & last_dy) ? 5'd0 : kernel_index + 1'b1;
                entry        <= (last_tap & last_group) ? 10'd0 : entry + 1'b1;
                if (last_dx) begin
                    dy_index <= last_dy ? 3'd0 : dy_index + 1'b1;
                end
                if (last_dx & last_dy) begin
                    channel <= last_channel ? 4'd0 : channel + 1'b1;
                end
                if (last_tap) begin
                    group <= last_group ? 2'd0 : group + 1'b1;
                end
                if (last_tap & last_group) begin
                    row <= row + 1'b1;
                end
            end
        end
    end

    // Tap issue, two edges ahead of the feature bank
    wire start_read;

    assign start_read = (state == STATE_RUN) & (phase == PHASE_START) & ~abort;

    reg [7:0] weight_word;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            tap_valid   <= 1'b0;
            tap_read    <= 1'b0;
            weight_read <= 1'b0;
            scale_load  <= 2'b00;
        end else begin
            tap_valid   <= issue;
            tap_read    <= issue & (dx_index == 3'd0) & row_ok;
            weight_read <= (issue & ~layer_kernel) | start_read;
            scale_load  <= {2{start_read}} & {start_step, ~start_step};
        end
    end

    always @(posedge clk) begin
        tap_first        <= first_tap;
        tap_last         <= last_tap;
        tap_residual     <= deliver;
        tap_buffer       <= layer_source;
        tap_address      <= {channel, source_row[3:0]};
        tap_shift        <= layer_kernel ? dx_index : dx_index + 1'b1;
        tap_row_ok       <= row_ok;
        tap_entry        <= entry[1:0];
        tap_kernel_index <= (layer_kind == 2'd1) ? 5'd24 - kernel_index : kernel_index;
        tap_group        <= group;
        weight_bank      <= run_bank;
        weight_word      <= start_read ? {7'b1111111, start_step} : entry[9:2];
    end

    // Weight bank pins
    // The parser's write registers drive the bank it fills, and the read
    // registers below drive the bank in use, which is never the same bank.
    reg [1:0] read_enable;
    reg [7:0] read_address;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            read_enable <= 2'b00;
        end else begin
            read_enable <= {2{weight_read}} & {weight_bank, ~weight_bank};
        end
    end

    always @(posedge clk) begin
        read_address <= weight_word;
    end

    assign wbank_write     = {2{bank_write}} & {bank_write_select, ~bank_write_select};
    assign wbank_enable    = read_enable | wbank_write;
    assign wbank_address   = {wbank_write[1] ? bank_write_address : read_address,
                              wbank_write[0] ? bank_write_address : read_address};

    // Residual reads
    wire residual_now;

    assign residual_now = (state == STATE_RUN) & ((phase == PHASE_START) | (phase == PHASE_TAPS)) & ~abort &
                          ~residual_count[3] & (residual_block == 2'd0) & ~load_observation_write & ~save_pending;

    always @(posedge clk) begin
        if ((state == STATE_RUN) & (phase == PHASE_WAIT)) begin
            residual_count <= (header[12:11] == 2'd0) ? 4'd8 : 4'd0;
            residual_row   <= 4'd0;
            residual_block <= 2'd0;
        end else if (issue & deliver) begin
            residual_count <= last_row ? 4'd8 : 4'd0;
            residual_row   <= row + 1'b1;
            residual_block <= 2'd2;
        end else begin
            if (residual_now) begin
                residual_count <= residual_count + 1'b1;
            end
            if (residual_block != 2'd0) begin
                residual_block <= residual_block - 1'b1;
            end
        end
    end

    // Observation bank pins
    assign save_take = save_pending;

    reg [47:0] obank_data;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            obank_enable  <= 1'b0;
            obank_write   <= 1'b0;
            residual_read <= 1'b0;
        end else begin
            obank_enable  <= save_pending | load_observation_write | residual_now;
            obank_write   <= save_pending | load_observation_write;
            residual_read <= residual_now;
        end
    end

    always @(posedge clk) begin
        residual_group <= residual_count[2:0];
        if (save_pending) begin
            obank_address <= save_address;
        end else if (load_observation_write) begin
            obank_address <= load_observation_address;
        end else begin
            obank_address <= {layer_residual[1], residual_row, residual_count[2:0]};
        end
    end

    wire obank_data_clk;

    dba_clock_gate u_obank_data_gate (
        .clk         (clk),
        .enable      (load_observation_write | save_pending),
        .test_enable (scan_en),
        .rst_n       (local_rst_n),
        .gated_clk   (obank_data_clk)
    );

    // Save writes and load writes never meet, since a load runs only between
    // pixel tiles. The data is picked by the local save flag.
    always @(posedge obank_data_clk) begin
        obank_data <= save_pending ? save_data : load_observation_data;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : obank_lane
            assign obank_write_data[16*lane +: 16] = {{4{obank_data[12*lane+11]}}, obank_data[12*lane +: 12]};
        end
    endgenerate

endmodule
