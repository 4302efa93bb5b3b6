# dba_top routing layers: signals up to M7, M8 and M9 for power alone
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layer M9
