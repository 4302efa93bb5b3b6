# dba_tile routing layers: signals up to M5, where the power pins are
set signal_layers M2-M5
set clock_layers M4-M5
set top_signal_layer M5
set supply_pin_layer M5
