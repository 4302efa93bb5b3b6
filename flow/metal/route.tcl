# The changed nets routed in a scratch database read from the DEF, with every other net held
# as special wiring.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/metal/common.tcl
read_def $::env(STAGE_DIR)/metal_rewire.def
set block [ord::get_db_block]

# The changed nets stay on M2 to M4. On M5 and M7 the first layout ran the increment of count
# bit 1 for 12 um beside the core reset's trunk, whose coupling took 2.7 ps from the flat
# reset-to-res_valid path. M8 and M9 carry the power grid alone.
set_routing_layers -signal M2-M4 -clock $clock_layers

set changed [read_eco_list $::env(STAGE_DIR)/metal_changed.txt]
puts "route: [hold_as_special $block $changed] nets held as special wiring"
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set_global_routing_layer_adjustment M2-M4 $layer_adjustment
global_route -verbose
detailed_route -output_drc $::env(STAGE_DIR)/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(STAGE_DIR)/metal_scratch.def
