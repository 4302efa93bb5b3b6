# Electrical and timing repair on the placed design, then legal placement

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement

# Area that repair may spend for one percent of the period, set by the level
if {[info exists area_per_period]} {
    set_repair_area_price $area_per_period
}
# A buffer on every switching port keeps outside loads off the logic.
buffer_ports
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
