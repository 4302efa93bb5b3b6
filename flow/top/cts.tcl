# dba_top clock tree settings
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 25
set setup_margin 10
set hold_margin 15
set sram_clock_buffer BUFx12_ASAP7_75t_L

# Hold is repaired only at ends that miss the margin. The default repair also padded ends that
# met it, which took most of the top's hold buffers. The margin of 15 ps covers the scan hops
# between gated branches that sign-off read up to 9 ps worse than this estimate (run r21).
set hold_missed_only 1
