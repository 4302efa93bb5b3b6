# Global route, then repair on the routed wires at both corners

source $::env(FLOW_DIR)/open.tcl

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts "$corner before repair: setup [format %.1f [sta::worst_slack -max -corner $corner]] hold [format %.1f [sta::worst_slack -min -corner $corner]]"
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_missed_only] && $hold_missed_only} {
    repair_hold_missed $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts "$corner after repair: setup [format %.1f [sta::worst_slack -max -corner $corner]] hold [format %.1f [sta::worst_slack -min -corner $corner]]"
}
check_placement -verbose

save_stage global_route
