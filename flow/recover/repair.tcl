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

# Flat timing of the hierarchy reads the top's port paths 17 to 18 ps worse than the top
# alone, since its mean clock arrival takes the tiles' registers too, and the new wires beside
# them cost the worst of them 2 ps in a trial. Cells on the paths under the released top's
# worst slack plus 1 ps therefore take a lower threshold voltage of the same footprint, one at
# a time and only where it gains, and never beyond release 1.1's count of SLVT cells.
set port_aim [expr {$released_setup + 1.0}]
set vt_lower {R L L SL}
set slvt_limit [lindex [read_eco_list $::env(STAGE_DIR)/recover_released_slvt.txt] 0]
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]]
        if {$inst eq "NULL"} {
            continue
        }
        if {![combinational $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            break
        }
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

set swapped {}
set slvt [slvt_count $block]
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {
    set worst [lindex [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $worst slack]
    if {$slack >= $port_aim} {
        break
    }
    set best ""
    set best_slack $slack
    set hold_before [sta::worst_slack -min -corner ff]
    foreach inst [path_cells $worst] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt] || $vt eq "SL"} {
            continue
        }
        set lower [[ord::get_db] findMaster $stem[dict get $vt_lower $vt]]
        if {$lower eq "NULL" || ($vt eq "L" && $slvt >= $slvt_limit)} {
            continue
        }
        $inst swapMaster $lower
        set trial [get_property [lindex [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] 0] slack]
        if {$trial > $best_slack + 0.3 && [sta::worst_slack -min -corner ff] >= min($hold_margin, $hold_before)} {
            set best $inst
            set best_slack $trial
            set best_master $lower
        }
        $inst swapMaster $master
    }
    if {$best eq ""} {
        break
    }
    lappend swapped [list [$best getName] [[$best getMaster] getName] [$best_master getName]]
    $best swapMaster $best_master
    if {[string match *_SL [$best_master getName]]} {
        incr slvt
    }
    puts [format "recover repair: %s to %s, worst setup %.1f ps" [$best getName] [$best_master getName] $best_slack]
}
report_worst "after the threshold swaps on the worst paths"
puts "recover repair: [llength $swapped] threshold swaps, $slvt SLVT cells (release 1.1: $slvt_limit)"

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
