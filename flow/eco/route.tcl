# ECO route: the nets that the ECO touched, globally and then in detail, around the
# released wires

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco/common.tcl
set block [ord::get_db_block]

set names {}
foreach item [concat [read_eco_list $::env(STAGE_DIR)/eco_added.txt] [read_eco_list $::env(STAGE_DIR)/eco_added_stitch.txt]] {
    set inst [$block findInst [lindex $item 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend names [$net getName]
        }
    }
}
lappend names {*}[read_eco_list $::env(STAGE_DIR)/eco_touched_import.txt]
lappend names {*}[read_eco_list $::env(STAGE_DIR)/eco_touched_stitch.txt]
set nets [lsearch -all -inline -not [lmap name [lsort -unique $names] {$block findNet $name}] NULL]

# The edits of earlier steps are shown to the router as edits of this session: each touched
# net loses its wire and is joined to its pins again.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental
puts "eco route: [llength $nets] nets routed again"

detailed_route -output_drc $::env(STAGE_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_eco_list $::env(STAGE_DIR)/eco_rerouted.txt [lmap net $nets {$net getName}]
save_stage eco_route
