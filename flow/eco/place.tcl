# ECO placement: new cells into legal sites, every released cell held where it is

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco/common.tcl
set block [ord::get_db_block]

# Fill goes back in after routing, as in the flow.
remove_fillers

set added [lmap item [read_eco_list $::env(STAGE_DIR)/eco_added.txt] {lindex $item 0}]
set locked [lock_released $block $added]
detailed_placement
unlock_released $locked
check_placement -verbose

foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts "placed $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

save_stage eco_place
