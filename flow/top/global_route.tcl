# dba_top global route settings
set layer_adjustment 0.25
set setup_margin 5
set hold_margin 15

# as at the clock tree
set hold_missed_only 1
