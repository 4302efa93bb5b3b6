# The patched configuration receiver on the spare cells: inputs leave their tie nets for the
# new drivers and outputs take over the loads. No cell is added, removed, resized or moved.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/grade/metal/common.tcl
set block [ord::get_db_block]

set objects [command_objects $block]
set mapping [command_mapping $block $objects]
set changed [command_apply $block $mapping]

set lines {}
set endpoints {}
foreach entry $mapping {
    lassign $entry function inst inputs pin output loads
    lappend lines [join [list [$inst getName] $function] "\t"]
    foreach load $loads {
        lappend endpoints [join $load /]
    }
}
write_eco_list $::env(STAGE_DIR)/metal_spares.txt $lines
write_eco_list $::env(STAGE_DIR)/metal_endpoints.txt $endpoints
write_eco_list $::env(STAGE_DIR)/metal_changed.txt $changed
puts "rewire: [llength $mapping] spare cells, [llength $changed] nets changed"
save_stage metal_rewire
