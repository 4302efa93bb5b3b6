# dba_tile global placement settings
set place_density 0.68
set timing_driven 1
