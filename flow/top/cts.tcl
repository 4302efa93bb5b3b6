# dba_top clock tree settings
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 25
set setup_margin 10
set hold_margin 5
set sram_clock_buffer BUFx12_ASAP7_75t_L
