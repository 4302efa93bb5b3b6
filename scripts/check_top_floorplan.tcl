# The top's own floorplan targets, sourced by check_targets.tcl

set dbu [$block getDbUnitsPerMicron]
set tile_at [dict create]
set bank_at [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
        dict set tile_at $index $inst
    } elseif {[string match fakeram_* [[$inst getMaster] getName]] && [regexp {u_(fbank_[pq][0-3]|wbank_[01]|obank)} [$inst getName] -> bank]} {
        dict set bank_at $bank $inst
    }
}
if {[dict size $tile_at] != 8 || [dict size $bank_at] != 11} {
    fail "found [dict size $tile_at] tiles and [dict size $bank_at] SRAMs"
} else {
    # tile columns
    for {set index 0} {$index < 8} {incr index} {
        set tile [dict get $tile_at $index]
        set want [expr {$index < 4 ? "R0" : "MY"}]
        if {[$tile getOrient] ne $want} {
            fail "u_tile_$index is [$tile getOrient], not $want"
        }
        if {$index % 4} {
            set above [[dict get $tile_at [expr {$index - 1}]] getBBox]
            set box [$tile getBBox]
            set channel [um [expr {[$above yMin] - [$box yMax]}]]
            if {$channel < 0 || $channel > 12.0} {
                fail [format "channel above u_tile_%d is %.2f um" $index $channel]
            }
            if {[$box xMin] != [$above xMin]} {
                fail "u_tile_$index is out of its column"
            }
        }
    }
    set west_edge [[[dict get $tile_at 0] getBBox] xMax]
    set east_edge [[[dict get $tile_at 4] getBBox] xMin]

    # memory column
    foreach pair {0 1 2 3} {
        set p [dict get $bank_at fbank_p$pair]
        set q [dict get $bank_at fbank_q$pair]
        if {[$p getOrient] ne "MY" || [$q getOrient] ne "R0"} {
            fail "pair $pair is [$p getOrient] and [$q getOrient], not MY and R0"
        }
        set spine [um [expr {[[$q getBBox] xMin] - [[$p getBBox] xMax]}]]
        if {abs($spine - 8.0) > 1.0} {
            fail [format "spine of pair %d is %.2f um" $pair $spine]
        }
        set north [expr {$pair < 2}]
        if {$north != ([[$p getBBox] yMin] > [[[dict get $bank_at obank] getBBox] yMin])} {
            fail "pair $pair is in the wrong row"
        }
    }
    foreach bank {wbank_0 wbank_1} {
        if {[[dict get $bank_at $bank] getOrient] ne "R0"} {
            fail "$bank is [[dict get $bank_at $bank] getOrient], not R0"
        }
    }
    set obank [[dict get $bank_at obank] getBBox]
    foreach bank [dict keys $bank_at] {
        set box [[dict get $bank_at $bank] getBBox]
        if {[$box xMin] < $west_edge || [$box xMax] > $east_edge} {
            fail "$bank is outside the memory column"
        }
    }
    set memory_right [tcl::mathfunc::max {*}[lmap bank [dict values $bank_at] {[$bank getBBox] xMax}]]
    set east_channel [um [expr {$east_edge - $memory_right}]]
    if {$east_channel > 12.0} {
        fail [format "east channel is %.2f um" $east_channel]
    }

    # keep-out
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {abs([um [$box dx]] - $keepout_size) > 0.1 || abs([um [$box dy]] - $keepout_size) > 0.1} {
            continue
        }
        set found 1
        set die [$block getDieArea]
        if {[$box xMax] > [$die xMax] / 2 || [$box yMin] < [$die yMax] / 2} {
            fail "keep-out is outside the north-west quadrant"
        }
        set pair_left [[[dict get $bank_at fbank_p0] getBBox] xMin]
        set boundary [expr {([[[dict get $tile_at 0] getBBox] yMin] + [[[dict get $tile_at 1] getBBox] yMax]) / 2}]
        if {[$box xMin] < $west_edge || [$box xMax] > $pair_left || [$box yMin] > $boundary || [$box yMax] < $boundary} {
            fail "keep-out is not in the channel at the boundary of tiles 0 and 1"
        }
        foreach layer {M1 M2 M3 M4} {
            set covered 0
            foreach obstruction [$block getObstructions] {
                set shape [$obstruction getBBox]
                if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin] && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
                    set covered 1
                }
            }
            if {!$covered} {
                fail "keep-out has no $layer obstruction"
            }
        }
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                fail "[$inst getName] lies in the keep-out"
            }
        }
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < 5 &&
                        [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                        fail "[$net getName] has a [$layer getName] wire in the keep-out"
                        break
                    }
                }
            }
        }
    }
    if {!$found} {
        fail "no ${keepout_size} um keep-out"
    }
}
