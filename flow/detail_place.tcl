# Electrical and timing repair on the placed design, then legal placement

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
