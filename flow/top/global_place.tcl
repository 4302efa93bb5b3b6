# dba_top global placement settings
set place_density 0.62
set timing_driven 0
