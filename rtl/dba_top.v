// Cozumel-DBA top level
module dba_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out,

    input  wire         load_valid,
    output wire         load_ready,
    input  wire [127:0] load_data,
    input  wire         load_last,

    input  wire         wgt_valid,
    output wire         wgt_ready,
    input  wire [63:0]  wgt_data,
    input  wire         wgt_last,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [127:0] res_data,
    output wire         res_last,

    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data
);

    // Resets
    wire core_rst_n;
    wire ring_sync_rst_n;

    dba_rst_sync u_rst_sync_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    dba_rst_sync u_rst_sync_ring (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_sync_rst_n)
    );

    // Register ring
    wire [4:0] core_status;
    wire       core_config_landed;
    wire       core_separate_x;
    wire       core_restart;
    wire       core_clear_status;

    dba_ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_sync_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .core_status        (core_status),
        .core_config_landed (core_config_landed),
        .core_separate_x    (core_separate_x),
        .core_restart       (core_restart),
        .core_clear_status  (core_clear_status)
    );

    // Unit wiring
    wire         discarding;
    wire         abort;
    wire         tile_running;
    wire         tile_end;

    wire         load_started;
    wire         load_finished;
    wire         load_error;
    wire [3:0]   load_feature_write;
    wire [3:0]   load_feature_row;
    wire [95:0]  load_feature_data;
    wire         load_observation_write;
    wire [7:0]   load_observation_address;
    wire [47:0]  load_observation_data;

    wire         record_error;
    wire [199:0] kernel;
    wire [1:0]   bank_full;
    wire [41:0]  bank_header;
    wire [1:0]   bank_release;
    wire         bank_write;
    wire         bank_write_select;
    wire [7:0]   bank_write_address;
    wire [127:0] bank_write_data;

    wire         tap_valid;
    wire         tap_first;
    wire         tap_last;
    wire         tap_residual;
    wire         tap_read;
    wire         tap_buffer;
    wire [7:0]   tap_address;
    wire [2:0]   tap_shift;
    wire         tap_row_ok;
    wire [1:0]   tap_entry;
    wire [4:0]   tap_kernel_index;
    wire [1:0]   tap_group;
    wire         weight_read;
    wire         weight_bank;
    wire [1:0]   scale_load;

    wire         layer_start;
    wire         layer_kernel;
    wire [4:0]   layer_shift;
    wire         layer_relu;
    wire         layer_residual_enable;
    wire         layer_destination;
    wire [3:0]   layer_cout_m1;
    wire         layer_save;

    wire         residual_read;
    wire [2:0]   residual_group;

    wire         collect_write;
    wire         collect_buffer;
    wire [7:0]   collect_address;
    wire [383:0] collect_data;
    wire         group_done;
    wire         save_pending;
    wire [7:0]   save_address;
    wire [47:0]  save_data;
    wire         save_take;

    wire         result_start;
    wire         result_buffer;
    wire         result_done;
    wire [3:0]   result_read;
    wire         result_read_buffer;
    wire [7:0]   result_address;
    wire [383:0] read_capture;

    // Memory pins
    wire [3:0]   p_enable;
    wire [3:0]   p_write;
    wire [31:0]  p_address;
    wire [3:0]   q_enable;
    wire [3:0]   q_write;
    wire [31:0]  q_address;
    wire [511:0] feature_write_data;
    wire [511:0] p_read_data;
    wire [511:0] q_read_data;

    wire [1:0]   wbank_enable;
    wire [1:0]   wbank_write;
    wire [15:0]  wbank_address;
    wire [127:0] wbank_0_read_data;
    wire [127:0] wbank_1_read_data;

    wire         obank_enable;
    wire         obank_write;
    wire [7:0]   obank_address;
    wire [63:0]  obank_write_data;
    wire [63:0]  obank_read_data;

    // Tile ports
    wire [7:0]   op_valid;
    wire [7:0]   op_first;
    wire [7:0]   op_last;
    wire [383:0] op_data;
    wire [255:0] wt_data;
    wire [383:0] cfg_scale;
    wire [39:0]  cfg_shift;
    wire [7:0]   cfg_relu;
    wire [7:0]   cfg_rsd_en;
    wire [7:0]   rsd_valid;
    wire [383:0] rsd_data;
    wire [7:0]   out_valid;
    wire [383:0] out_data;

    // Streams
    dba_load_rx u_load_rx (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .load_valid          (load_valid),
        .load_ready          (load_ready),
        .load_data           (load_data),
        .load_last           (load_last),
        .config_landed       (core_config_landed),
        .separate_x          (core_separate_x),
        .discarding          (discarding),
        .abort               (abort),
        .tile_end            (tile_end),
        .load_started        (load_started),
        .load_finished       (load_finished),
        .load_error          (load_error),
        .feature_write       (load_feature_write),
        .feature_row         (load_feature_row),
        .feature_data        (load_feature_data),
        .observation_write   (load_observation_write),
        .observation_address (load_observation_address),
        .observation_data    (load_observation_data)
    );

    dba_wgt_rx u_wgt_rx (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .wgt_valid          (wgt_valid),
        .wgt_ready          (wgt_ready),
        .wgt_data           (wgt_data),
        .wgt_last           (wgt_last),
        .config_landed      (core_config_landed),
        .discarding         (discarding),
        .abort              (abort),
        .tile_running       (tile_running),
        .record_error       (record_error),
        .kernel             (kernel),
        .bank_full          (bank_full),
        .bank_header        (bank_header),
        .bank_release       (bank_release),
        .bank_write         (bank_write),
        .bank_write_select  (bank_write_select),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data)
    );

    dba_res_tx u_res_tx (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_last     (res_last),
        .abort        (abort),
        .start        (result_start),
        .buffer       (result_buffer),
        .read_enable  (result_read),
        .read_buffer  (result_read_buffer),
        .read_address (result_address),
        .read_capture (read_capture),
        .done         (result_done)
    );

    // Sequencer
    dba_seq u_seq (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .restart                  (core_restart),
        .clear_status             (core_clear_status),
        .status                   (core_status),
        .discarding               (discarding),
        .abort                    (abort),
        .tile_running             (tile_running),
        .tile_end                 (tile_end),
        .load_started             (load_started),
        .load_finished            (load_finished),
        .load_error               (load_error),
        .load_observation_write   (load_observation_write),
        .load_observation_address (load_observation_address),
        .load_observation_data    (load_observation_data),
        .record_error             (record_error),
        .bank_full                (bank_full),
        .bank_header              (bank_header),
        .bank_release             (bank_release),
        .bank_write               (bank_write),
        .bank_write_select        (bank_write_select),
        .bank_write_address       (bank_write_address),
        .wbank_enable             (wbank_enable),
        .wbank_write              (wbank_write),
        .wbank_address            (wbank_address),
        .obank_enable             (obank_enable),
        .obank_write              (obank_write),
        .obank_address            (obank_address),
        .obank_write_data         (obank_write_data),
        .tap_valid                (tap_valid),
        .tap_first                (tap_first),
        .tap_last                 (tap_last),
        .tap_residual             (tap_residual),
        .tap_read                 (tap_read),
        .tap_buffer               (tap_buffer),
        .tap_address              (tap_address),
        .tap_shift                (tap_shift),
        .tap_row_ok               (tap_row_ok),
        .tap_entry                (tap_entry),
        .tap_kernel_index         (tap_kernel_index),
        .tap_group                (tap_group),
        .weight_read              (weight_read),
        .weight_bank              (weight_bank),
        .scale_load               (scale_load),
        .layer_start              (layer_start),
        .layer_kernel             (layer_kernel),
        .layer_shift              (layer_shift),
        .layer_relu               (layer_relu),
        .layer_residual_enable    (layer_residual_enable),
        .layer_destination        (layer_destination),
        .layer_cout_m1            (layer_cout_m1),
        .layer_save               (layer_save),
        .residual_read            (residual_read),
        .residual_group           (residual_group),
        .group_done               (group_done),
        .save_pending             (save_pending),
        .save_address             (save_address),
        .save_data                (save_data),
        .save_take                (save_take),
        .result_start             (result_start),
        .result_buffer            (result_buffer),
        .result_done              (result_done)
    );

    // Feature path
    dba_feeder u_feeder (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .tap_valid       (tap_valid),
        .tap_read        (tap_read),
        .tap_buffer      (tap_buffer),
        .tap_address     (tap_address),
        .tap_shift       (tap_shift),
        .tap_row_ok      (tap_row_ok),
        .result_read     (result_read),
        .result_buffer   (result_read_buffer),
        .result_address  (result_address),
        .collect_write   (collect_write),
        .collect_buffer  (collect_buffer),
        .collect_address (collect_address),
        .collect_data    (collect_data),
        .load_write      (load_feature_write),
        .load_row        (load_feature_row),
        .load_data       (load_feature_data),
        .p_enable        (p_enable),
        .p_write         (p_write),
        .p_address       (p_address),
        .q_enable        (q_enable),
        .q_write         (q_write),
        .q_address       (q_address),
        .bank_write_data (feature_write_data),
        .p_read_data     (p_read_data),
        .q_read_data     (q_read_data),
        .read_capture    (read_capture),
        .operand_data    (op_data)
    );

    dba_wbcast u_wbcast (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .tap_valid             (tap_valid),
        .tap_first             (tap_first),
        .tap_last              (tap_last),
        .tap_residual          (tap_residual),
        .tap_entry             (tap_entry),
        .tap_kernel_index      (tap_kernel_index),
        .tap_group             (tap_group),
        .weight_read           (weight_read),
        .weight_bank           (weight_bank),
        .scale_load            (scale_load),
        .layer_kernel          (layer_kernel),
        .layer_shift           (layer_shift),
        .layer_relu            (layer_relu),
        .layer_residual_enable (layer_residual_enable),
        .kernel                (kernel),
        .wbank_0_read_data     (wbank_0_read_data),
        .wbank_1_read_data     (wbank_1_read_data),
        .residual_read         (residual_read),
        .residual_group        (residual_group),
        .obank_read_data       (obank_read_data),
        .op_valid              (op_valid),
        .op_first              (op_first),
        .op_last               (op_last),
        .wt_data               (wt_data),
        .cfg_scale             (cfg_scale),
        .cfg_shift             (cfg_shift),
        .cfg_relu              (cfg_relu),
        .cfg_rsd_en            (cfg_rsd_en),
        .rsd_valid             (rsd_valid),
        .rsd_data              (rsd_data)
    );

    dba_collect u_collect (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .abort             (abort),
        .layer_start       (layer_start),
        .layer_destination (layer_destination),
        .layer_cout_m1     (layer_cout_m1),
        .layer_save        (layer_save),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .write_enable      (collect_write),
        .write_buffer      (collect_buffer),
        .write_address     (collect_address),
        .write_data        (collect_data),
        .group_done        (group_done),
        .save_pending      (save_pending),
        .save_address      (save_address),
        .save_data         (save_data),
        .save_take         (save_take)
    );

    // Feature banks
    dba_sram_256x128 u_fbank_p0 (
        .clk        (clk),
        .enable     (p_enable[0]),
        .write      (p_write[0]),
        .addr       (p_address[7:0]),
        .write_data (feature_write_data[127:0]),
        .read_data  (p_read_data[127:0])
    );

    dba_sram_256x128 u_fbank_p1 (
        .clk        (clk),
        .enable     (p_enable[1]),
        .write      (p_write[1]),
        .addr       (p_address[15:8]),
        .write_data (feature_write_data[255:128]),
        .read_data  (p_read_data[255:128])
    );

    dba_sram_256x128 u_fbank_p2 (
        .clk        (clk),
        .enable     (p_enable[2]),
        .write      (p_write[2]),
        .addr       (p_address[23:16]),
        .write_data (feature_write_data[383:256]),
        .read_data  (p_read_data[383:256])
    );

    dba_sram_256x128 u_fbank_p3 (
        .clk        (clk),
        .enable     (p_enable[3]),
        .write      (p_write[3]),
        .addr       (p_address[31:24]),
        .write_data (feature_write_data[511:384]),
        .read_data  (p_read_data[511:384])
    );

    dba_sram_256x128 u_fbank_q0 (
        .clk        (clk),
        .enable     (q_enable[0]),
        .write      (q_write[0]),
        .addr       (q_address[7:0]),
        .write_data (feature_write_data[127:0]),
        .read_data  (q_read_data[127:0])
    );

    dba_sram_256x128 u_fbank_q1 (
        .clk        (clk),
        .enable     (q_enable[1]),
        .write      (q_write[1]),
        .addr       (q_address[15:8]),
        .write_data (feature_write_data[255:128]),
        .read_data  (q_read_data[255:128])
    );

    dba_sram_256x128 u_fbank_q2 (
        .clk        (clk),
        .enable     (q_enable[2]),
        .write      (q_write[2]),
        .addr       (q_address[23:16]),
        .write_data (feature_write_data[383:256]),
        .read_data  (q_read_data[383:256])
    );

    dba_sram_256x128 u_fbank_q3 (
        .clk        (clk),
        .enable     (q_enable[3]),
        .write      (q_write[3]),
        .addr       (q_address[31:24]),
        .write_data (feature_write_data[511:384]),
        .read_data  (q_read_data[511:384])
    );

    // Weight banks
    dba_sram_256x128 u_wbank_0 (
        .clk        (clk),
        .enable     (wbank_enable[0]),
        .write      (wbank_write[0]),
        .addr       (wbank_address[7:0]),
        .write_data (bank_write_data),
        .read_data  (wbank_0_read_data)
    );

    dba_sram_256x128 u_wbank_1 (
        .clk        (clk),
        .enable     (wbank_enable[1]),
        .write      (wbank_write[1]),
        .addr       (wbank_address[15:8]),
        .write_data (bank_write_data),
        .read_data  (wbank_1_read_data)
    );

    // Observation bank
    dba_sram_256x64 u_obank (
        .clk        (clk),
        .enable     (obank_enable),
        .write      (obank_write),
        .addr       (obank_address),
        .write_data (obank_write_data),
        .read_data  (obank_read_data)
    );

    // Tiles
    dba_tile u_tile_0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0]),
        .op_valid   (op_valid[0]),
        .op_first   (op_first[0]),
        .op_last    (op_last[0]),
        .op_data    (op_data[47:0]),
        .wt_data    (wt_data[31:0]),
        .cfg_scale  (cfg_scale[47:0]),
        .cfg_shift  (cfg_shift[4:0]),
        .cfg_relu   (cfg_relu[0]),
        .cfg_rsd_en (cfg_rsd_en[0]),
        .rsd_valid  (rsd_valid[0]),
        .rsd_data   (rsd_data[47:0]),
        .out_valid  (out_valid[0]),
        .out_data   (out_data[47:0])
    );

    dba_tile u_tile_1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2]),
        .op_valid   (op_valid[1]),
        .op_first   (op_first[1]),
        .op_last    (op_last[1]),
        .op_data    (op_data[95:48]),
        .wt_data    (wt_data[63:32]),
        .cfg_scale  (cfg_scale[95:48]),
        .cfg_shift  (cfg_shift[9:5]),
        .cfg_relu   (cfg_relu[1]),
        .cfg_rsd_en (cfg_rsd_en[1]),
        .rsd_valid  (rsd_valid[1]),
        .rsd_data   (rsd_data[95:48]),
        .out_valid  (out_valid[1]),
        .out_data   (out_data[95:48])
    );

    dba_tile u_tile_2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4]),
        .op_valid   (op_valid[2]),
        .op_first   (op_first[2]),
        .op_last    (op_last[2]),
        .op_data    (op_data[143:96]),
        .wt_data    (wt_data[95:64]),
        .cfg_scale  (cfg_scale[143:96]),
        .cfg_shift  (cfg_shift[14:10]),
        .cfg_relu   (cfg_relu[2]),
        .cfg_rsd_en (cfg_rsd_en[2]),
        .rsd_valid  (rsd_valid[2]),
        .rsd_data   (rsd_data[143:96]),
        .out_valid  (out_valid[2]),
        .out_data   (out_data[143:96])
    );

    dba_tile u_tile_3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6]),
        .op_valid   (op_valid[3]),
        .op_first   (op_first[3]),
        .op_last    (op_last[3]),
        .op_data    (op_data[191:144]),
        .wt_data    (wt_data[127:96]),
        .cfg_scale  (cfg_scale[191:144]),
        .cfg_shift  (cfg_shift[19:15]),
        .cfg_relu   (cfg_relu[3]),
        .cfg_rsd_en (cfg_rsd_en[3]),
        .rsd_valid  (rsd_valid[3]),
        .rsd_data   (rsd_data[191:144]),
        .out_valid  (out_valid[3]),
        .out_data   (out_data[191:144])
    );

    dba_tile u_tile_4 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[9:8]),
        .scan_out   (scan_out[9:8]),
        .op_valid   (op_valid[4]),
        .op_first   (op_first[4]),
        .op_last    (op_last[4]),
        .op_data    (op_data[239:192]),
        .wt_data    (wt_data[159:128]),
        .cfg_scale  (cfg_scale[239:192]),
        .cfg_shift  (cfg_shift[24:20]),
        .cfg_relu   (cfg_relu[4]),
        .cfg_rsd_en (cfg_rsd_en[4]),
        .rsd_valid  (rsd_valid[4]),
        .rsd_data   (rsd_data[239:192]),
        .out_valid  (out_valid[4]),
        .out_data   (out_data[239:192])
    );

    dba_tile u_tile_5 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:10]),
        .scan_out   (scan_out[11:10]),
        .op_valid   (op_valid[5]),
        .op_first   (op_first[5]),
        .op_last    (op_last[5]),
        .op_data    (op_data[287:240]),
        .wt_data    (wt_data[191:160]),
        .cfg_scale  (cfg_scale[287:240]),
        .cfg_shift  (cfg_shift[29:25]),
        .cfg_relu   (cfg_relu[5]),
        .cfg_rsd_en (cfg_rsd_en[5]),
        .rsd_valid  (rsd_valid[5]),
        .rsd_data   (rsd_data[287:240]),
        .out_valid  (out_valid[5]),
        .out_data   (out_data[287:240])
    );

    dba_tile u_tile_6 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[13:12]),
        .scan_out   (scan_out[13:12]),
        .op_valid   (op_valid[6]),
        .op_first   (op_first[6]),
        .op_last    (op_last[6]),
        .op_data    (op_data[335:288]),
        .wt_data    (wt_data[223:192]),
        .cfg_scale  (cfg_scale[335:288]),
        .cfg_shift  (cfg_shift[34:30]),
        .cfg_relu   (cfg_relu[6]),
        .cfg_rsd_en (cfg_rsd_en[6]),
        .rsd_valid  (rsd_valid[6]),
        .rsd_data   (rsd_data[335:288]),
        .out_valid  (out_valid[6]),
        .out_data   (out_data[335:288])
    );

    dba_tile u_tile_7 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:14]),
        .scan_out   (scan_out[15:14]),
        .op_valid   (op_valid[7]),
        .op_first   (op_first[7]),
        .op_last    (op_last[7]),
        .op_data    (op_data[383:336]),
        .wt_data    (wt_data[255:224]),
        .cfg_scale  (cfg_scale[383:336]),
        .cfg_shift  (cfg_shift[39:35]),
        .cfg_relu   (cfg_relu[7]),
        .cfg_rsd_en (cfg_rsd_en[7]),
        .rsd_valid  (rsd_valid[7]),
        .rsd_data   (rsd_data[383:336]),
        .out_valid  (out_valid[7]),
        .out_data   (out_data[383:336])
    );

    // The ring chain is stitched with the top's own registers by the layout flow
    assign scan_out[16] = 1'b0;

endmodule
