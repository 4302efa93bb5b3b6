# Floorplan and scan targets of a placed level, exiting 1 on any miss

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/plan.tcl
source $level_dir/layers.tcl
source $level_dir/scan_stitch.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc um {dbu} {
    expr {$dbu / double([$::block getDbUnitsPerMicron])}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization, less the hardened blocks and the keep-out
set cell_area 0.0
set blocked 0.0
set cells 0
set slvt 0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$name eq "dba_tile"} {
        set blocked [expr {$blocked + $area}]
        lappend tiles $inst
    } elseif {[string match fakeram_* $name]} {
        set cell_area [expr {$cell_area + $area}]
        lappend srams $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
}
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / ($core_area - $blocked)}]
set target [expr {$level eq "dba_tile" ? 0.58 : $top_utilization}]
puts [format "utilization %.1f%% (target %.0f%%), %d cells, SLVT %.1f%%" [expr {100 * $utilization}] [expr {100 * $target}] $cells [expr {100.0 * $slvt / $cells}]]
if {$utilization < $target - 0.01 || $utilization > $target + 0.10} {
    fail [format "utilization %.1f%% is not within 1 point below and 10 above %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}
if {$slvt > 0.25 * $cells} {
    fail [format "SLVT is %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$level eq "dba_top" && abs($aspect - $die_aspect) > 0.02} {
    fail [format "outline is %.3f:1, not %.1f:1" $aspect $die_aspect]
}

# pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {$level eq "dba_tile"} {
        set want east
    } elseif {[string match load_* $name]} {
        set want west
    } elseif {[string match res_* $name]} {
        set want east
    } elseif {[string match wgt_* $name]} {
        set want north
    } else {
        set want south
    }
    if {[side $bterm] ne $want} {
        fail "pin $name is on the [side $bterm] side, not $want"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                fail "pin $name is on [[$box getTechLayer] getName], above $top_signal_layer"
            }
        }
    }
}

# routing layers of the stage
if {[[$tech findLayer $top_signal_layer] getRoutingLevel] != [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]} {
    fail "signal layers $signal_layers do not end at $top_signal_layer"
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
puts "routing: $routed_nets routed signal nets, none above $top_signal_layer unless listed"
foreach net {VDD VSS} {
    set net [$block findNet $net]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $supply_pin_layer"
                }
            }
        }
    }
}

# scan chains, walked from input to output port
# Input pins on a net, also behind the buffers and inverters that repair added.
proc ports_reached {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[ports_reached [$out getNet]]
            }
        }
    }
    return $found
}
proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[reached [$out getNet]]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
set chained [dict create]
foreach chain $scan_chains {
    lassign $chain clock in_port out_port through
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set passed 0
    while 1 {
        if {[lsearch -exact [ports_reached $net] $out_port] >= 0} {
            break
        }
        set next {}
        foreach iterm [reached $net] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI"} {
                lappend next [[$inst findITerm QN] getNet]
                if {[dict exists $chained [$inst getName]]} {
                    fail "flop [$inst getName] is on two chains"
                }
                dict set chained [$inst getName] $clock
                incr length
            } elseif {[llength $through] && [$inst getName] eq [lindex $through 0] && $pin eq [lindex $through 1]} {
                lappend next [[$inst findITerm [lindex $through 2]] getNet]
                incr passed
            }
        }
        if {[llength $next] != 1} {
            fail "chain $in_port breaks after $length flops"
            break
        }
        set net [lindex $next 0]
    }
    if {[llength $through] && !$passed} {
        fail "chain $in_port does not pass [lindex $through 0]"
    }
    puts "chain $in_port -> $out_port: $length flops[expr {$passed ? " and [lindex $through 0]" : ""}]"
}

# Chains never mix clocks, and a shift simulation with both clocks in phase would not show it,
# so each chained flop's clock pin is traced back to its port through buffers and gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set inputs [list [$driver findITerm CLK]]
        } else {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
set mixed 0
dict for {name clock} $chained {
    set traced [clock_port [[[$block findInst $name] findITerm CLK] getNet]]
    if {$traced ne $clock} {
        fail "flop $name on a $clock chain is clocked by [expr {$traced eq "" ? "no port found" : $traced}]"
        incr mixed
    }
}
puts "chain clocks: [expr {[dict size $chained] - $mixed}] of [dict size $chained] chained flops on their chain's clock"

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] has no scan"
    }
}

# the top's own floorplan
if {$level eq "dba_top"} {
    source $::env(SCRIPTS_DIR)/check_top_floorplan.tcl
}

set shown 0
foreach failure $failures {
    if {[incr shown] <= 40} {
        puts "FAIL $failure"
    }
}
if {[llength $failures]} {
    puts "targets: [llength $failures] misses"
    exit 1
}
puts "targets: pass"
