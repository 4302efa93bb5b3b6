# dba_tile global route settings
set layer_adjustment 0.25
set setup_margin 5
set hold_margin 10
