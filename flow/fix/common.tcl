# Shared by the fix steps of releases 1.4 and 2.3 on the routed tops of 1.3 and 2.2

source $::env(FLOW_DIR)/grade/metal/common.tcl

# Objects of the fixes, found by name and by connection. A register's QN is its complement,
# so the running flag's QN is high while no tile runs, and the copies of the weight parser's
# registered reset start from its QN too.
proc fix_objects {block} {
    set objects [dict create]

    # kernel record hold: the pins that read the running flag, its scan successor aside
    set running [find_one $block "u_wgt_rx.running_seen*"]
    dict set objects running $running
    set readers {}
    foreach iterm [[pin_net $running QN] getITerms] {
        if {[$iterm getInst] eq $running || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        lappend readers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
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

# Release 1.4 also takes the patched receiver of release 2.2, with the entries of the grade's
# metal step. Few of release 1.x's spare flops have an ungated clock, so the flop and its next-state
# gates come from the nearest cluster that has one, and the gates that mask the two command pulses
# from the cluster nearest the pulse registers, whose next values come from weak gates. There the
# clear's inverter is a NAND2 with both inputs on one net, since the clusters near the pulses have
# no inverter left.
proc fix_command_mapping {block objects spares_name} {
    global metal_prefix
    upvar $spares_name spares
    set xs {}
    set ys {}
    foreach name {acknowledge request restart clear} {
        lassign [inst_location [dict get $objects $name]] x y
        lappend xs $x
        lappend ys $y
    }
    set place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    lassign [take_spares {flop inv aoi22} $place] flop inverter gate
    lassign [inst_location [dict get $objects restart]] restart_x restart_y
    lassign [inst_location [dict get $objects clear]] clear_x clear_y
    set pulses [list [expr {($restart_x + $clear_x) / 2}] [expr {($restart_y + $clear_y) / 2}]]
    lassign [take_spares {mux nand2 nand2} $pulses] masker nand last

    set taken_n [[pin_net $flop QN] getName]
    set request_n [nearest_copy [dict get $objects request_copies] 1 [inst_location $gate]]
    set mapping {}
    lappend mapping [list "acknowledge next, inverted" $inverter [list A [[dict get $objects acknowledge_next] getName]] \
        Y ${metal_prefix}acknowledge_next_n {}]
    lappend mapping [list "taken next" $gate [list A1 $taken_n A2 ${metal_prefix}acknowledge_next_n \
        B1 [$request_n getName] B2 [$request_n getName]] Y ${metal_prefix}taken_next [list [list [$flop getName] D]]]
    lappend mapping [list "taken" $flop {} QN $taken_n {}]
    lappend mapping [list "restart next, masked" $masker [list A1 [[dict get $objects restart_next] getName] A2 $taken_n] \
        Y ${metal_prefix}restart_next [list [list [[dict get $objects restart] getName] D]]]
    lappend mapping [list "clear next, masked, inverted" $nand [list A [[dict get $objects clear_next] getName] B $taken_n] \
        Y ${metal_prefix}clear_next_n {}]
    lappend mapping [list "clear next, masked" $last [list A ${metal_prefix}clear_next_n B ${metal_prefix}clear_next_n] \
        Y ${metal_prefix}clear_next [list [list [[dict get $objects clear] getName] D]]]
    return $mapping
}

# Every fix of the release that FIX_COMMAND names: 1 adds the patched receiver
proc all_fixes {block} {
    set spares [free_ungated_spares $block]
    set mapping {}
    if {$::env(FIX_COMMAND)} {
        set mapping [fix_command_mapping $block [command_objects $block] spares]
    }
    return [concat $mapping [fix_mapping $block [fix_objects $block] spares]]
}
