# dba_top filler settings
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
