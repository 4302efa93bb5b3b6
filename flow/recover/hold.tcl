# Hold buffers whose every path keeps the margin and the buffer's own delay, removed in
# batches with the top timed again after each

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/recover/common.tcl
set block [ord::get_db_block]

extract_for_timing $::env(RCX_RULES)
report_worst "after the scan order"
# Port paths are left alone as in the sizes step.
set on_tile_paths [tile_path_cells $block 1]

# A batch takes the buffers with the most slack in hand first, and never two that reach the
# same endpoint, since each one's slack counts on the other staying.
set removed {}
set rerouted {}
set guard 1.0
foreach batch {1 2 3 4} {
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[cell_class $inst] ne "hold" || [dict exists $on_tile_paths $name] || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
        }
        set delay [repeater_delay $name ff]
        set spare [expr {[pin_slack $name/Y min] - $hold_margin - $delay - $guard}]
        if {$spare >= 0} {
            lappend candidates [list $inst $spare $delay]
        }
    }
    set taken [dict create]
    set batch_cells {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set ends [endpoints $inst 200]
        set clash [expr {![llength $ends]}]
        foreach end $ends {
            if {[dict exists $taken $end]} {
                set clash 1
            }
        }
        if {$clash} {
            continue
        }
        foreach end $ends {
            dict set taken $end 1
        }
        lappend batch_cells $inst
    }
    puts "recover hold batch $batch: [llength $candidates] buffers keep the margin and their delay, [llength $batch_cells] taken"
    if {![llength $batch_cells]} {
        break
    }

    set touched {}
    foreach inst $batch_cells {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        lappend removed [list [$inst getName] [[$inst getMaster] getName] hold]
        set loads [loads_of $output]
        retire $inst
        foreach load $loads {
            $load disconnect
            $load connect $input
        }
        odb::dbNet_destroy $output
        lappend touched [$input getName]
    }
    lappend rerouted {*}[route_again $block $touched recover_hold_$batch]
    destroy_retired $block
    extract_for_timing $::env(RCX_RULES)
    report_worst "after hold batch $batch"
}
puts "recover hold: [llength $removed] hold buffers removed"

write_eco_list $::env(STAGE_DIR)/recover_removed_hold.txt $removed
write_eco_list $::env(STAGE_DIR)/recover_rerouted_hold.txt [lsort -unique $rerouted]
save_stage recover_hold
