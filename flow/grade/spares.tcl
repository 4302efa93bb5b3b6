# Spare cells of the grade's top, the clusters of release 1.2 added to the stitched placement

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/recover/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set cluster_count 40
# AO22 with one of the cluster's inverters stands in for a two-input multiplexer, which ASAP7
# lacks.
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

# logic cells, sorted by place so that the centres repeat
set points {}
foreach inst [$block getInsts] {
    if {[cell_class $inst] in {synthesized design setup hold port}} {
        lappend points [$inst getLocation]
    }
}
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set total [llength $points]

# k-means centres, started from cells spread evenly through the sorted list
set centres {}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    lappend centres [lindex $points [expr {$cluster * $total / $cluster_count + $total / (2 * $cluster_count)}]]
}
for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $cluster_count {0 0 0}]
    foreach point $points {
        lassign $point x y
        set nearest 0
        set nearest_distance -1
        set cluster 0
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $cluster
                set nearest_distance $distance
            }
            incr cluster
        }
        lassign [lindex $sums $nearest] sum_x sum_y count
        lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
        lassign $sum sum_x sum_y count
        lappend moved [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $centre}]
    }
    set centres $moved
}

# stitched registers of clk, for the spare flops' scan enable and chain
set clk_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] eq "clk"} {
        lappend clk_flops $inst
    }
}
set clk_net [$block findNet clk]

# Every cell of a cluster starts on its centre, and detailed placement spreads them to legal
# sites beside it.
set added {}
set cluster 0
foreach centre $centres {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    lappend added $tie
    foreach {role master} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$role]
        lappend added $inst
        if {$role ne "flop"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
    }
    foreach inst [lrange $added end-10 end] {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }

    # The flop takes the scan enable of the nearest register of clk and joins its chain just
    # ahead of it, so that no chain changes its ends. Its clock is clk itself, not a gated
    # branch: behind a closed gate it would keep its state, and the equivalence check could not
    # prove it constant (run r38).
    set flop [$block findInst spare_${cluster}_flop]
    [$flop findITerm D] connect $low
    lassign $centre x y
    set neighbour ""
    foreach other $clk_flops {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$neighbour eq "" || $distance < $neighbour_distance} {
            set neighbour $other
            set neighbour_distance $distance
        }
    }
    [$flop findITerm CLK] connect $clk_net
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set scan_in [$neighbour findITerm SI]
    set previous [$scan_in getNet]
    set scan [odb::dbNet_create $block spare_${cluster}_scan]
    $scan_in disconnect
    $scan_in connect $scan
    [$flop findITerm QN] connect $scan
    [$flop findITerm SI] connect $previous
    puts [format "spare flop spare_%d_flop on %s ahead of %s, %.1f um from its centre" $cluster \
        [[[$flop findITerm CLK] getNet] getName] [$neighbour getName] [ord::dbu_to_microns $neighbour_distance]]
    incr cluster
}
global_connect

# kept from repair
foreach inst $added {
    $inst setDoNotTouch 1
}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    [$block findNet spare_${cluster}_low] setDoNotTouch 1
}
puts "spares: [llength $added] cells in $cluster_count clusters"

save_stage spares
