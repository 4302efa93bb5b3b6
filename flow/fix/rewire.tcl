# The fixes on the spare cells: inputs leave their tie nets for the new drivers and outputs
# take over the loads. No cell is added, removed, resized or moved.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/fix/common.tcl
set block [ord::get_db_block]

set mapping [all_fixes $block]
set changed [command_apply $block $mapping]

set lines {}
set endpoints {}
foreach entry $mapping {
    lassign $entry function inst inputs pin output loads
    lappend lines [join [list [$inst getName] $function] "\t"]
    # The synchronizer's first stage has a setup bound and no hold check, since it crosses from
    # ring_clk, so the endpoint list holds the clk registers alone.
    foreach load $loads {
        if {$function ne "request cut by ring reset"} {
            lappend endpoints {*}[register_endpoints $block $load]
        }
    }
}
write_eco_list $::env(STAGE_DIR)/metal_spares.txt $lines
write_eco_list $::env(STAGE_DIR)/metal_endpoints.txt $endpoints
write_eco_list $::env(STAGE_DIR)/metal_changed.txt $changed
puts "rewire: [llength $mapping] spare cells, [llength $changed] nets changed"
save_stage metal_rewire
