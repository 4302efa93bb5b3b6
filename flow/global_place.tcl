# Global placement, with the scan enable and unstitched chains in place

source $::env(FLOW_DIR)/open.tcl

set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

save_stage global_place
