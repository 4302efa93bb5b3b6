# Setup and hold repair of the whole top on extracted wires, func and scan hops together,
# with every cell held where it stands

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/recover/common.tcl
set block [ord::get_db_block]

extract_for_timing $::env(RCX_RULES)
report_worst "after the spares"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# As in release 1.1, the repair aims at the released top's own worst setup slack on the same
# extraction, and at the 15 ps hold margin.
set released_setup [lindex [read_eco_list $::env(STAGE_DIR)/recover_released_setup.txt] 0]
set recover_setup_margin [expr {max($setup_margin, $released_setup - 1.0)}]
puts "recover repair aims at setup $recover_setup_margin, hold $hold_margin"
set locked [lock_released $block {}]
repair_routed $recover_setup_margin $hold_margin $::env(RCX_RULES)
unlock_released $locked
check_placement -verbose

extract_for_timing $::env(RCX_RULES)
report_worst "after repair"

set repaired {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend repaired [list $name [[$inst getMaster] getName]]
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend resized [list $name [dict get $before $name] [[$inst getMaster] getName]]
    }
}
write_eco_list $::env(STAGE_DIR)/recover_repaired.txt $repaired
write_eco_list $::env(STAGE_DIR)/recover_resized_repair.txt $resized
puts "recover repair: [llength $repaired] cells added, [llength $resized] resized"

save_stage recover_repair
