# Shared by the recovery steps

source $::env(FLOW_DIR)/eco/common.tcl
set eco_prefix spare_

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_tile {inst} {
    return [expr {[[$inst getMaster] getName] eq "dba_tile"}]
}

# Class of one of the top's own cells, by the name that the flow and the ECOs give it
proc cell_class {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return ""
    }
    switch -regexp -- $name {
        {^spare_} { return spares }
        {^(input|output)[0-9]} { return port }
        {^hold[0-9]} { return hold }
        {^(clkbuf_|clkload|eco_clkbuf_|delaybuf_)} { return clock }
        {^(load_slew|max_length|max_cap|fanout|wire)[0-9]} { return design }
        {^scan_hop_buffer_} { return design }
        {^(rebuffer|remap|split|gate_clone|clone)[0-9]} { return setup }
    }
    return synthesized
}

# The gate and the leaf net behind a register's clock pin. An ungated register gives
# the clock port's name as its gate.
proc clock_group {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [$leaf getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" [$leaf getName]]
        }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            return [list [$source getName] [$leaf getName]]
        }
        set net [[$source findITerm A] getNet]
    }
    return [list "" ""]
}

# The clock port at the root of a register's clock
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set net [[$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# A scan hop, walked back from the pin that it feeds: the pin that starts it (a register's
# QN, a tile's scan output, a port buffer's output), the cells between, and how many of them
# invert. A cell serves the hop alone if it drives nothing else on the way.
proc scan_hop {sink} {
    set net [$sink getNet]
    set cells {}
    set own {}
    set inversions 0
    set alone 1
    while 1 {
        if {[llength [$net getBTerms]]} {
            error "scan hop to [[$sink getInst] getName] starts at a port without a buffer"
        }
        if {[llength [loads_of $net]] > 1 || [llength [$net getBTerms]]} {
            set alone 0
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan hop to [[$sink getInst] getName] has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set input_net [expr {[is_repeater $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
        if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} {
            return [list $driver $cells $own $inversions]
        }
        lappend cells $inst
        if {$alone} {
            lappend own $inst
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net $input_net
    }
}

# Scan segments of the top: for each chain, the top's registers between its fixed points
# (a tile's scan output or a scan input port at the start, a scan output port or a tile's scan
# input at the end), with the pins at both ends.
proc scan_segments {block} {
    set next [dict create]
    set starts {}
    set sinks {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend sinks [$inst findITerm SI]
        } elseif {[is_tile $inst]} {
            foreach iterm [$inst getITerms] {
                if {[string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend sinks $iterm
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            set driver [driver_of [$bterm getNet]]
            lappend sinks [[$driver getInst] findITerm A]
        }
    }
    foreach sink $sinks {
        set source [lindex [scan_hop $sink] 0]
        dict set next $source $sink
        set inst [$source getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            lappend starts $source
        }
    }

    set segments {}
    foreach start $starts {
        set flops {}
        set sink [dict get $next $start]
        while {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "SI"} {
            set inst [$sink getInst]
            lappend flops $inst
            set sink [dict get $next [$inst findITerm QN]]
        }
        if {[llength $flops]} {
            lappend segments [list $start $flops $sink]
        }
    }
    return $segments
}

# Cells on a path that starts or ends at a tile pin, or at a port when ports are asked for:
# the fan-in of the inputs back to registers and ports, and the fan-out of the outputs up to
# registers and ports, clocks aside
proc tile_path_cells {block {ports 0}} {
    set marked [dict create]
    set queue {}
    if {$ports} {
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lappend queue [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
        }
    }
    foreach inst [$block getInsts] {
        if {![is_tile $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lappend queue [list $net [expr {[$iterm isOutputSignal] ? "forward" : "back"}]]
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue end] net direction
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $direction,[$net getName]]} {
            continue
        }
        dict set seen $direction,[$net getName] 1
        if {$direction eq "forward"} {
            set cells [lmap iterm [loads_of $net] {$iterm getInst}]
        } else {
            set driver [driver_of $net]
            set cells [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
        }
        foreach inst $cells {
            if {![combinational $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            dict set marked [$inst getName] 1
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$direction eq "forward" && [$iterm isOutputSignal]} {
                    lappend queue [list $other forward]
                } elseif {$direction eq "back" && [$iterm isInputSignal]} {
                    lappend queue [list $other back]
                }
            }
        }
    }
    return $marked
}

# Registers, ports and macro pins that a cell's output reaches through logic
proc endpoints {inst limit} {
    set found [dict create]
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set cell [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                dict set found [$bterm getName] 1
            }
            foreach load [loads_of $net] {
                set next [$load getInst]
                if {[combinational $next] && ![string match ICG* [[$next getMaster] getName]]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend queue $next
                    }
                } else {
                    dict set found [$next getName]/[[$load getMTerm] getName] 1
                }
            }
        }
        if {[dict size $seen] > $limit} {
            return ""
        }
    }
    return [dict keys $found]
}

# SLVT cells among the top's own cells
proc slvt_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[cell_class $inst] ne "" && [string match *_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Worst slack of the paths through a pin, over the loaded corners
proc pin_slack {pin kind} {
    set slack [get_property [get_pins $pin] slack_$kind]
    return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# A repeater's own delay at a corner, the slower of its edges, as the delay calculator
# gives it with the load that it drives
proc repeater_delay {name corner} {
    sta::with_output_to_variable text {
        report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -corner $corner -min -digits 2
    }
    set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
    if {![llength $delays]} {
        error "no delay of $name at $corner"
    }
    return [tcl::mathfunc::max {*}[lmap {- delay} $delays {set delay}]]
}

# A removed repeater's loads move to its input net; the nets that change are returned for
# routing.
proc remove_repeater {block inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        error "repeater [$inst getName] drives a port"
    }
    set loads [loads_of $output]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    return [$input getName]
}

# A cell that goes is first cut from its nets and destroyed once the new wires are routed,
# so that the router sees the rows as they were
set retired {}
proc retire {inst} {
    global retired
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    lappend retired [$inst getName]
}

proc destroy_retired {block} {
    global retired
    foreach name $retired {
        odb::dbInst_destroy [$block findInst $name]
    }
    set retired {}
}

# Incremental routing of the named nets: each loses its wire and is joined to its pins
# again inside the router's incremental window, then detailed routing finishes them.
proc route_again {block names label} {
    global signal_layers layer_adjustment
    set nets [lsearch -all -inline -not [lmap name [lsort -unique $names] {$block findNet $name}] NULL]
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isDoNotTouch]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/${label}_drc.rpt -droute_end_iter 64 -verbose 0
    puts "$label: [llength $nets] nets routed again"
    return [lmap net $nets {$net getName}]
}
