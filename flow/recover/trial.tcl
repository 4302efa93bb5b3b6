# What the routed top holds that no margin needs, counted on sign-off's parasitics; it
# changes nothing

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/recover/common.tcl
set block [ord::get_db_block]
read_signoff_parasitics
report_worst "release 1.1 top on sign-off's parasitics"
set worst_setup [sta::worst_slack -max -corner ss]
set report [open $::env(STAGE_DIR)/trial.rpt w]

# own cells by class
set classes [dict create]
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq ""} {
        continue
    }
    set master [$inst getMaster]
    dict incr classes $class,cells
    if {![dict exists $classes $class,area]} {
        dict set classes $class,area 0.0
    }
    dict set classes $class,area [expr {[dict get $classes $class,area] \
        + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
        dict incr classes $class,slvt
    }
}
foreach class {synthesized port design setup clock hold} {
    foreach key {cells area slvt} {
        if {![dict exists $classes $class,$key]} {
            dict set classes $class,$key 0
        }
    }
    puts $report [format "class %-12s cells %6d area %8.1f slvt %5d" $class \
        [dict get $classes $class,cells] [dict get $classes $class,area] [dict get $classes $class,slvt]]
}

# scan hops between registers of different clock gates
set hops 0
set crossing 0
set crossing_hold {}
set crossing_cells 0
foreach segment [scan_segments $block] {
    lassign $segment start flops end
    set previous ""
    foreach flop $flops {
        if {$previous ne ""} {
            incr hops
            if {[lindex [clock_group $flop] 0] ne [lindex [clock_group $previous] 0]} {
                incr crossing
                set own [lindex [scan_hop [$flop findITerm SI]] 2]
                incr crossing_cells [llength $own]
                foreach inst $own {
                    if {[cell_class $inst] eq "hold"} {
                        lappend crossing_hold [$inst getName]
                    }
                }
            }
        }
        set previous $flop
    }
}
puts $report "scan hops between top registers $hops"
puts $report "scan hops between clock gates $crossing, cells on them $crossing_cells, hold buffers [llength $crossing_hold]"

# Hold buffers whose paths keep the margin and the buffer's own delay at FF
set on_tile_paths [tile_path_cells $block 1]
set on_tile_pin_paths [tile_path_cells $block]
set spare_hold {}
set tile_hold 0
set hold_total 0
foreach inst [$block getInsts] {
    if {[cell_class $inst] ne "hold"} {
        continue
    }
    incr hold_total
    set name [$inst getName]
    if {[dict exists $on_tile_paths $name]} {
        incr tile_hold
        continue
    }
    set slack [pin_slack $name/Y min]
    set delay [repeater_delay $name ff]
    if {$slack >= $hold_margin + $delay} {
        lappend spare_hold [list $name [format %.1f $slack] [format %.1f $delay]]
    }
}
# Of those, the ones that can go together: no two reach the same endpoint, as the hold step's
# first batch takes them
set taken [dict create]
set together 0
foreach item [lsort -real -decreasing -index 1 [lmap item $spare_hold {list [lindex $item 0] [expr {[lindex $item 1] - [lindex $item 2]}]}]] {
    set ends [endpoints [$block findInst [lindex $item 0]] 200]
    set clash [expr {![llength $ends]}]
    foreach end $ends {
        if {[dict exists $taken $end]} {
            set clash 1
        }
    }
    if {!$clash} {
        foreach end $ends {
            dict set taken $end 1
        }
        incr together
    }
}
puts $report "hold buffers $hold_total, on tile-pin or port paths $tile_hold, keeping margin and own delay [llength $spare_hold], of which reach no endpoint in common $together"

# data-path cells with setup slack well beyond the top's worst, off the tile-pin paths
set thresholds {50 100 200}
set beyond [dict create]
set candidates 0
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class in {"" clock spares} || ![combinational $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $on_tile_paths [$inst getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    if {$output eq ""} {
        continue
    }
    incr candidates
    set slack [pin_slack $output max]
    foreach threshold $thresholds {
        if {$slack >= $worst_setup + $threshold} {
            dict incr beyond $threshold
        }
    }
}
puts $report "cells on tile-pin paths [dict size $on_tile_pin_paths], on tile-pin or port paths [dict size $on_tile_paths]"
puts $report "data-path cells off tile-pin and port paths $candidates"
foreach threshold $thresholds {
    puts $report [format "  setup slack at least %d ps above the worst (%.1f ps): %d" $threshold $worst_setup \
        [expr {[dict exists $beyond $threshold] ? [dict get $beyond $threshold] : 0}]]
}
close $report
write_eco_list $::env(STAGE_DIR)/trial_hop_hold.txt $crossing_hold
write_eco_list $::env(STAGE_DIR)/trial_spare_hold.txt $spare_hold
