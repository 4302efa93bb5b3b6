# Detailed route, with antenna repair, to zero violations

source $::env(FLOW_DIR)/open.tcl

detailed_route -output_drc $::env(STAGE_DIR)/detail_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

save_stage detail_route
