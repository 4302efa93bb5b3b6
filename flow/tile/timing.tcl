# dba_tile timing settings
# The accumulate loop must keep 40 ps of setup slack at SS.
set loop_registers {out_channel*.pixel*.u_lane.acc_value*}
