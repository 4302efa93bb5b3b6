# Scan stitching by location, never across clocks

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# The clock port behind a register's clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# registers by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock port"
    }
    dict lappend flops $clock $inst
}
dict for {clock insts} $flops {
    puts "scan flops on $clock: [llength $insts]"
}

# A chain may not end on a synchronizer's first stage, whose D comes from a port or from a
# register of another clock.
# Synthesis may put a buffer or an inverter between the two, so the search walks back through them.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[clock_port [$source findITerm CLK]] ne $clock}]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# Each chain takes a strip of x and walks it in bands of rows that turn at the strip's edges.
set band [expr {[ord::microns_to_dbu 3.0]}]
proc walk {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set chains_on [dict create]
foreach chain $scan_chains {
    dict lappend chains_on [lindex $chain 0] $chain
}

set stitched 0
dict for {clock chains} $chains_on {
    if {![dict exists $flops $clock]} {
        error "no scan flops on $clock"
    }
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $flops $clock]]
    set count [llength $chains]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $chains $index] chain_clock in_port out_port through
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set order [walk [lrange $by_x $first $last] $band]
        while {[llength $order] > 1 && [first_stage [lindex $order end] $clock]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }

        set previous [[$block findBTerm $in_port] getNet]
        # A hardened block's own chain comes first, so that its scan input stays on the port
        # as in the RTL, and equivalence finds the block's pins as they were.
        if {[llength $through]} {
            lassign $through tile tile_in tile_out
            set tile_inst [$block findInst $tile]
            set pin [$tile_inst findITerm $tile_in]
            $pin disconnect
            $pin connect $previous
            # The block's scan output takes a net of its own: left on the net that bears the
            # port's name, it would share that name with the port's new driver.
            set pin [$tile_inst findITerm $tile_out]
            $pin disconnect
            set previous [odb::dbNet_create $block "scan_${tile}_$index"]
            $pin connect $previous
        }

        foreach inst $order {
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]"]
                $output connect $net
            }
            set previous [$output getNet]
            incr stitched
        }

        # The port's old driver, a tie cell, goes once it drives nothing else.
        set port [$block findBTerm $out_port]
        set old [$port getNet]
        if {$old ne $previous} {
            $port disconnect
            $port connect $previous
            set readers [lsearch -all -inline -not [lmap other [$old getITerms] {$other isOutputSignal}] 1]
            if {![llength $readers] && ![llength [$old getBTerms]]} {
                foreach other [$old getITerms] {
                    odb::dbInst_destroy [$other getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts "chain $in_port -> $out_port on $clock: [llength $order] flops[expr {[llength $through] ? " and [lindex $through 0]" : ""}]"
    }
}
puts "scan stitch: $stitched flops"

save_stage scan_stitch
