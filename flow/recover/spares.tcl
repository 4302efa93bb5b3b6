# Spare cells for later metal-only changes: clusters where the top's logic sits, inputs tied
# low, outputs open, each cluster's scan flop clocked and stitched into a chain of clk

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/recover/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set cluster_count 40
# ASAP7 has no two-input multiplexer: AO22 with one of the cluster's inverters serves as one.
set cluster_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}

# Cluster centres: k-means over the top's own logic cells, started from cells spread evenly
# through the list sorted by place, so that the result repeats.
set points {}
foreach inst [$block getInsts] {
    if {[cell_class $inst] ni {synthesized design setup hold port}} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend points [list $x $y]
}
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set centres {}
for {set index 0} {$index < $cluster_count} {incr index} {
    lappend centres [lindex $points [expr {($index * [llength $points]) / $cluster_count + [llength $points] / (2 * $cluster_count)}]]
}
foreach round {1 2 3 4 5 6 7 8 9 10} {
    set sums [lrepeat $cluster_count {0 0 0}]
    foreach point $points {
        lassign $point x y
        set best 0
        set best_distance ""
        set index 0
        foreach centre $centres {
            set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $sums $best] sx sy count
        lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    set centres [lmap sum $sums centre $centres {
        lassign $sum sx sy count
        expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}
    }]
}

# released registers of clk, for the spare flops' clock, scan enable and chain
set clk_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] eq "clk"} {
        lappend clk_flops $inst
    }
}

proc nearest_flop {inst flops} {
    lassign [$inst getLocation] x y
    set best ""
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set d [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    return $best
}

# cells at their centres, then legalized with every other cell held in place
set added {}
set index 0
foreach centre $centres {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
    $tie setLocation {*}$centre
    $tie setPlacementStatus PLACED
    lappend added $tie
    foreach {role master} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$role]
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    incr index
}
global_connect
set locked [lock_released $block [lmap inst $added {$inst getName}]]
detailed_placement
unlock_released $locked
check_placement -verbose

set touched {}
for {set index 0} {$index < $cluster_count} {incr index} {
    set tie [$block findInst spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $low
    foreach {role master} $cluster_cells {
        set inst [$block findInst spare_${index}_$role]
        if {$role eq "flop"} {
            [$inst findITerm D] connect $low
            set neighbour [nearest_flop $inst $clk_flops]
            foreach pin {CLK SE} {
                set net [[$neighbour findITerm $pin] getNet]
                [$inst findITerm $pin] connect $net
                lappend touched [$net getName]
            }

            # Into the chain ahead of the nearest register of clk, so that no chain changes
            # its ends
            set scan_in [$neighbour findITerm SI]
            set previous [$scan_in getNet]
            set output [odb::dbNet_create $block spare_${index}_scan]
            $scan_in disconnect
            $scan_in connect $output
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $previous
            lappend touched [$previous getName] [$output getName]
            puts "spare flop spare_${index}_flop on [[[$inst findITerm CLK] getNet] getName] ahead of [$neighbour getName]"
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }
    lappend touched [$low getName]
}

set spares [open $::env(STAGE_DIR)/spares.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $spares [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}
close $spares
puts "recover spares: [llength $added] cells in $cluster_count clusters"

set rerouted [route_again $block $touched recover_spares]
# kept from later repair
foreach inst $added {
    $inst setDoNotTouch 1
}
for {set index 0} {$index < $cluster_count} {incr index} {
    [$block findNet spare_${index}_low] setDoNotTouch 1
}

extract_for_timing $::env(RCX_RULES)
report_worst "after the spares"

write_eco_list $::env(STAGE_DIR)/recover_added_spares.txt [lmap inst $added {list [$inst getName] [[$inst getMaster] getName]}]
write_eco_list $::env(STAGE_DIR)/recover_rerouted_spares.txt $rerouted
save_stage recover_spares
