# Shared by the fix steps of releases 1.4 and 2.3 on the routed tops of 1.3 and 2.2

source $::env(FLOW_DIR)/grade/metal/common.tcl

# Objects of the fixes, found by name and by connection. A register's QN is its complement,
# so the running flag's QN is high while no tile runs, and the copies of the weight parser's
# registered reset start from its QN too.
proc fix_objects {block} {
    set objects [dict create]

    # Kernel record hold: the pins that read the running flag, through its buffers. The scan
    # chain goes on from its QN, in the grade through a buffer that it shares with the logic, so
    # scan inputs and the buffers keep their nets and only the logic's pins move.
    set running [find_one $block "u_wgt_rx.running_seen*"]
    dict set objects running $running
    set readers {}
    foreach copy [net_copies [pin_net $running QN]] {
        lassign $copy net polarity
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            if {!$polarity} {
                error "[$inst getName] reads the running flag itself, not its complement"
            }
            lappend readers [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
    if {![llength $readers]} {
        error "no reader of [$running getName]/QN"
    }
    dict set objects running_readers $readers
    set parser_reset [find_one $block "u_wgt_rx.local_rst_n*"]
    dict set objects parser_reset $parser_reset
    dict set objects parser_reset_copies [net_copies [pin_net $parser_reset QN]]

    # configuration request: the first stage of its synchronizer and the ring reset input
    set stage [find_one $block "u_ring_node.u_config_receiver.u_request_sync.stage_1*"]
    dict set objects request_stage $stage
    dict set objects request_net [pin_net $stage D]
    # The port keeps its single load, its input buffer, so the copies start behind that buffer.
    set port [$block findBTerm ring_rst_n]
    if {$port eq "NULL"} {
        error "no port ring_rst_n"
    }
    set loads [loads_of [$port getNet]]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "ring_rst_n does not drive a single input buffer"
    }
    dict set objects ring_reset_copies [net_copies [pin_net [[lindex $loads 0] getInst] Y]]
    return $objects
}

# Free spares as the grade's metal step finds them, with the flops of clusters whose flop
# sits behind a clock gate set aside. Such a flop keeps its state while the gate is shut.
proc free_ungated_spares {block} {
    set spares [dict create]
    dict for {cluster cells} [free_grade_spares $block] {
        set kept {}
        foreach {kind inst} $cells {
            if {$kind eq "flop" && [lindex [clock_group $inst] 0] ne "clk"} {
                continue
            }
            lappend kept $kind $inst
        }
        dict set spares $cluster $kept
    }
    return $spares
}

# The fixes on spare cells, as entries of the grade's metal step (function, spare cell, inputs
# by pin, output pin and net, the pins that move onto that net).
#   weight parser: the running flag's readers take the parser's registered reset instead,
#   high outside reset, by an inverter of its QN. In reset the parser's state is cleared
#   whatever the flag, so the kernel record then waits on the weight banks alone.
#   configuration request = request & ring_rst_n, by an AO22 with its second pair tied low
proc fix_mapping {block objects spares_name} {
    upvar $spares_name spares
    set mapping {}

    set reader [$block findInst [lindex [lindex [dict get $objects running_readers] 0] 0]]
    lassign [take_spares {inv} [inst_location $reader]] inverter
    set reset_n [nearest_copy [dict get $objects parser_reset_copies] 1 [inst_location $inverter]]
    lappend mapping [list "weight parser out of reset" $inverter [list A [$reset_n getName]] \
        Y fix_parser_running_n [dict get $objects running_readers]]

    set stage [dict get $objects request_stage]
    lassign [take_spares {mux} [inst_location $stage]] gate
    set ring_reset [nearest_copy [dict get $objects ring_reset_copies] 1 [inst_location $gate]]
    lappend mapping [list "request cut by ring reset" $gate [list A1 [[dict get $objects request_net] getName] \
        A2 [$ring_reset getName]] Y fix_config_request_live [list [list [$stage getName] D]]]
    return $mapping
}

# Release 1.4 also takes the patched receiver of release 2.2, as the same function on other
# cells. Few of release 1.x's spare flops have an ungated clock, and the clusters beside the pulse
# registers sit in the clock tree of a feeder pair, whose leaves the masks' wires ran beside in a
# first mapping (run r42). So every cell comes from the cluster nearest the receiver, and the mask
# acts there on the term that the two pulses' NOR2s share, the complement of take:
#   taken next = request & (taken | reset released), as AOI22 of QN(taken) and the active-high
#   reset, and QN of the request's second stage twice
#   pulse next = NOR2(QN(held bit), not take), with not take replaced by NAND2(take, QN(taken))
proc fix_command_mapping {block objects spares_name} {
    upvar $spares_name spares
    set restart_driver [driver_of [dict get $objects restart_next]]
    set clear_driver [driver_of [dict get $objects clear_next]]
    set shared {}
    foreach driver [list $restart_driver $clear_driver] {
        if {$driver eq "" || ![string match NOR2* [[[$driver getInst] getMaster] getName]]} {
            error "a command pulse's next value does not come from a NOR2"
        }
        lappend shared [lmap iterm [loads_of_inst [$driver getInst]] {[$iterm getNet] getName}]
    }
    set common [lmap name [lindex $shared 0] {expr {$name in [lindex $shared 1] ? $name : [continue]}}]
    if {[llength $common] != 1} {
        error "the pulses' NOR2s share [llength $common] input nets, not one"
    }
    set not_take [lindex $common 0]
    set pins {}
    foreach driver [list $restart_driver $clear_driver] {
        foreach iterm [loads_of_inst [$driver getInst]] {
            if {[[$iterm getNet] getName] eq $not_take} {
                lappend pins [list [[$driver getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
    }

    lassign [inst_location [dict get $objects acknowledge]] x y
    lassign [take_spares {flop aoi22 inv nand2} [list $x $y]] flop gate inverter nand
    set taken_n [[pin_net $flop QN] getName]
    set request_n [nearest_copy [dict get $objects request_copies] 1 [inst_location $gate]]
    set reset [nearest_copy [dict get $objects reset_copies] 0 [inst_location $gate]]
    set mapping {}
    lappend mapping [list "taken next" $gate [list A1 $taken_n A2 [$reset getName] \
        B1 [$request_n getName] B2 [$request_n getName]] Y fix_taken_next [list [list [$flop getName] D]]]
    lappend mapping [list "taken" $flop {} QN $taken_n {}]
    lappend mapping [list "take" $inverter [list A $not_take] Y fix_take {}]
    lappend mapping [list "not take, or taken" $nand [list A fix_take B $taken_n] Y fix_not_take_new $pins]
    return $mapping
}

# The register pins that a moved pin reaches: its own where it is a register's, else the D pins
# that its cell drives
proc register_endpoints {block load} {
    lassign $load name pin
    set inst [$block findInst $name]
    if {[is_register $inst]} {
        return [list "$name/$pin"]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [loads_of [$iterm getNet]] {
            if {[is_register [$sink getInst]] && [[$sink getMTerm] getName] eq "D"} {
                lappend found "[[$sink getInst] getName]/D"
            }
        }
    }
    return $found
}

# The input pins of a cell
proc loads_of_inst {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

# Every fix of the release that FIX_COMMAND names: 1 adds the patched receiver
proc all_fixes {block} {
    set spares [free_ungated_spares $block]
    set mapping {}
    if {$::env(FIX_COMMAND)} {
        set objects [command_objects $block]
        dict set objects reset_copies [net_copies [pin_net [find_one $block "u_rst_sync_core.u_bypass"] Y]]
        set mapping [fix_command_mapping $block $objects spares]
    }
    return [concat $mapping [fix_mapping $block [fix_objects $block] spares]]
}
