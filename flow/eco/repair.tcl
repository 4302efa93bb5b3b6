# ECO repair: the whole top timed again on extracted wires, setup and hold repaired
# everywhere, with the released cells held in place

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco/common.tcl
set block [ord::get_db_block]

# The flow's SDC leaves scan_en free, so one session times the functional paths and the
# scan hops of shift together, each against its own check.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst "after the ECO route"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set added [lmap item [concat [read_eco_list $::env(STAGE_DIR)/eco_added.txt] [read_eco_list $::env(STAGE_DIR)/eco_added_stitch.txt]] {lindex $item 0}]
# The ECO may cost no setup slack: repair aims at the released top's worst slack on the same
# extraction, or at the top's own margin where that is higher. New loads on a port's net cost
# its path 15 ps in the first trial (run r25).
set released_setup [lindex [read_eco_list $::env(STAGE_DIR)/eco_released_setup.txt] 0]
set eco_setup_margin [expr {max($setup_margin, $released_setup - 1.0)}]
puts "eco repair aims at setup $eco_setup_margin, hold $hold_margin"
set locked [lock_released $block $added]
repair_routed $eco_setup_margin $hold_margin $::env(RCX_RULES)
unlock_released $locked
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst "after repair"

# cells that the repair added or resized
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
write_eco_list $::env(STAGE_DIR)/eco_repaired.txt $repaired
write_eco_list $::env(STAGE_DIR)/eco_resized.txt $resized
puts "eco repair: [llength $repaired] cells added, [llength $resized] resized"

save_stage eco_repair
