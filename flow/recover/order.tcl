# Scan order by clock gate and leaf inside each chain segment; the cells that only served a
# changed hop go

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/recover/common.tcl
set block [ord::get_db_block]

read_signoff_parasitics
report_worst "release 1.1 top on sign-off's parasitics"
extract_for_timing $::env(RCX_RULES)
report_worst "release 1.1 top on the flow's extraction"
write_eco_list $::env(STAGE_DIR)/recover_released_setup.txt [format %.1f [sta::worst_slack -max -corner ss]]
write_eco_list $::env(STAGE_DIR)/recover_released_slvt.txt [slvt_count $block]

# Fill goes back in after routing, as in the flow.
remove_fillers

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point flops} {
    set best ""
    foreach flop $flops {
        set d [distance $point [centre [$flop findITerm SI]]]
        if {$best eq "" || $d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    return $best
}

# A synchronizer's first stage takes D from a port or from a register of another clock
# through repeaters only. No chain may end on one.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} {
            return [expr {[clock_root $source] ne [clock_root $inst]}]
        }
        if {![is_repeater $source]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Gate by gate, and leaf by leaf inside a gate, each time to the group whose nearest register
# is closest, then through the group nearest first
proc closest {point groups} {
    set best ""
    dict for {key members} $groups {
        set d [distance $point [centre [[nearest $point $members] findITerm SI]]]
        if {$best eq "" || $d < $best_distance} {
            set best $key
            set best_distance $d
        }
    }
    return $best
}

proc walk {point flops} {
    set order {}
    while {[llength $flops]} {
        set flop [nearest $point $flops]
        lappend order $flop
        set flops [lsearch -all -inline -exact -not $flops $flop]
        set point [centre [$flop findITerm SI]]
    }
    return $order
}

# The group of the register nearest the segment's end goes last, and inside it the leaf of
# that register, walked back from the end, so that the chain leaves the top's registers
# where it did.
proc group_order {start flops end} {
    set leaves [dict create]
    foreach flop $flops {
        lassign [clock_group $flop] gate leaf
        dict lappend gates $gate $flop
        dict set leaves $gate $leaf [concat [expr {[dict exists $leaves $gate $leaf] ? [dict get $leaves $gate $leaf] : {}}] [list $flop]]
    }
    set end_point [centre $end]
    lassign [clock_group [nearest $end_point $flops]] last_gate last_leaf

    set point [centre $start]
    set order {}
    set gates [dict remove $gates $last_gate]
    while {[dict size $gates]} {
        set gate [closest $point $gates]
        set gates [dict remove $gates $gate]
        set gate_leaves [dict get $leaves $gate]
        while {[dict size $gate_leaves]} {
            set leaf [closest $point $gate_leaves]
            lappend order {*}[walk $point [dict get $gate_leaves $leaf]]
            set gate_leaves [dict remove $gate_leaves $leaf]
            set point [centre [[lindex $order end] findITerm SI]]
        }
    }
    set gate_leaves [dict remove [dict get $leaves $last_gate] $last_leaf]
    while {[dict size $gate_leaves]} {
        set leaf [closest $point $gate_leaves]
        lappend order {*}[walk $point [dict get $gate_leaves $leaf]]
        set gate_leaves [dict remove $gate_leaves $leaf]
        set point [centre [[lindex $order end] findITerm SI]]
    }
    lappend order {*}[lreverse [walk $end_point [dict get $leaves $last_gate $last_leaf]]]

    # A synchronizer's first stage at the end changes places with the latest register before
    # it that is none, of its own leaf where there is one.
    set last [lindex $order end]
    if {[first_stage $last]} {
        set leaf [lindex [clock_group $last] 1]
        set swap ""
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set other [lindex $order $index]
            if {[first_stage $other]} {
                continue
            }
            if {$swap eq ""} {
                set swap $index
            }
            if {[lindex [clock_group $other] 1] eq $leaf} {
                set swap $index
                break
            }
        }
        if {$swap eq ""} {
            error "segment from [[$start getInst] getName] has only synchronizer first stages"
        }
        set order [lreplace [lreplace $order end end [lindex $order $swap]] $swap $swap $last]
    }
    return $order
}

# A new hop loads its source's QN with the wire to the next register. Where that QN starts a
# path within 60 ps of the released top's worst setup slack, a buffer beside the register
# takes the hop instead: without it, the first trial lost 45 ps on the result port paths.
set critical_above [expr {[sta::worst_slack -max -corner ss] + 60.0}]
proc critical_source {source} {
    global critical_above
    set inst [$source getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {[pin_slack [$inst getName]/QN max] < $critical_above}]
}

set hop_buffers {}
proc hop_buffer {source} {
    global block hop_buffers
    set inst [$source getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_hop_buffer_[llength $hop_buffers]]
    set net [odb::dbNet_create $block [$buffer getName]_out]
    [$buffer findITerm A] connect [$source getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend hop_buffers [$buffer getName]
    return $net
}

proc gate_changes {flops} {
    set changes 0
    set previous ""
    foreach flop $flops {
        set gate [lindex [clock_group $flop] 0]
        if {$previous ne "" && $gate ne $previous} {
            incr changes
        }
        set previous $gate
    }
    return $changes
}

# Each hop whose source changes loses the cells that served it alone and is joined straight
# to its new source's net.
set removed {}
set touched {}
set hops 0
set changed 0
set crossing_before 0
set crossing_after 0
foreach segment [scan_segments $block] {
    lassign $segment start flops end
    set order [group_order $start $flops $end]
    incr crossing_before [gate_changes $flops]
    incr crossing_after [gate_changes $order]

    set source $start
    foreach sink [concat [lmap flop $order {$flop findITerm SI}] [list $end]] {
        incr hops
        lassign [scan_hop $sink] old_source cells own inversions
        if {$old_source ne $source} {
            set own_inversions [llength [lsearch -all [lmap inst $own {string match INV* [[$inst getMaster] getName]}] 1]]
            if {$own_inversions % 2} {
                error "hop to [[$sink getInst] getName] inverts in cells of its own"
            }
            if {[llength $own]} {
                set last [lindex $own end]
                lappend touched [[[$last findITerm A] getNet] getName]
            } else {
                lappend touched [[$sink getNet] getName]
            }
            foreach inst $own {
                lappend removed [list [$inst getName] [[$inst getMaster] getName] [cell_class $inst]]
                retire $inst
            }
            set old_net [$sink getNet]
            $sink disconnect
            if {[critical_source $source]} {
                $sink connect [hop_buffer $source]
            } else {
                $sink connect [$source getNet]
            }
            if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
                odb::dbNet_destroy $old_net
            } else {
                lappend touched [$old_net getName]
            }
            lappend touched [[$source getNet] getName]
            incr changed
        }
        if {[[$sink getMTerm] getName] eq "SI"} {
            set source [[$sink getInst] findITerm QN]
        }
    }
}
# Repeaters left driving nothing, after all the hops they fed moved
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [cell_class $inst] in {"" clock port}} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [loads_of $output]] || [llength [$output getBTerms]]} {
            continue
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName] [cell_class $inst]]
        lappend touched [[[$inst findITerm A] getNet] getName]
        retire $inst
        set swept 1
    }
}

puts "recover order: $hops hops, $changed changed, hops between clock gates $crossing_before before and $crossing_after after"
puts "recover order: [llength $removed] cells removed"

# the hop buffers into legal sites, every other cell held
global_connect
set locked [lock_released $block $hop_buffers]
detailed_placement
unlock_released $locked
check_placement -verbose
foreach name $hop_buffers {
    lappend touched ${name}_out
}
puts "recover order: [llength $hop_buffers] hop buffers at registers on critical paths"

set rerouted [route_again $block $touched recover_order]
destroy_retired $block
extract_for_timing $::env(RCX_RULES)
report_worst "after the scan order"

write_eco_list $::env(STAGE_DIR)/recover_removed_order.txt $removed
write_eco_list $::env(STAGE_DIR)/recover_added_order.txt [lmap name $hop_buffers {list $name BUFx2_ASAP7_75t_R}]
write_eco_list $::env(STAGE_DIR)/recover_rerouted_order.txt $rerouted
save_stage recover_order
