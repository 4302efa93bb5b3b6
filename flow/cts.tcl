# Clock trees, then setup and hold repair at the slow and fast corners

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# Clock wires are priced on the low-resistance layer that carries the trunks.
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before
# the registers around them, so their clock pins leave it and join the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        dict set sram_clocks [$inst getName] [$iterm getNet]
        $iterm disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
report_clock_skew

# The leaf nets below a clock net: those that reach registers through tree cells only.
proc register_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Each SRAM gets a buffer of its own beside the register leaf buffer nearest to its clock
# pin, driven from the same net, so that it is clocked with the registers around it and
# no leaf carries a macro's pin and a long wire.
set index 0
dict for {name net} $sram_clocks {
    set inst [$block findInst $name]
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best NULL
    set best_distance 1e12
    foreach leaf [register_leaves $net] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        set location [$driver getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no register leaf of [$net getName] for $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm clk] connect $sram_net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s on a buffer beside %s, %.1f um away" $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect

# A register that the level's settings clock early is moved from its leaf to the net that
# many tree buffers above it, so that it launches ahead of the registers around it.
if {[info exists early_clock_registers]} {
    foreach inst [$block getInsts] {
        if {![string match $early_clock_registers [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        for {set level 0} {$level < $early_clock_levels} {incr level} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                error "[$inst getName] has no tree buffer [expr {$level + 1}] levels above it"
            }
            set net [[$driver findITerm A] getNet]
        }
        $iterm disconnect
        $iterm connect $net
        puts "[$inst getName] clocked from [$net getName], $early_clock_levels levels above its leaf"
    }
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_missed_only] && $hold_missed_only} {
    repair_hold_missed $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {ss ff} {
    puts "$corner setup [format %.1f [sta::worst_slack -max -corner $corner]] hold [format %.1f [sta::worst_slack -min -corner $corner]]"
}

save_stage cts
