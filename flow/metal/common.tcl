# Shared by the metal-only steps

source $::env(FLOW_DIR)/recover/common.tcl
set metal_prefix metal_

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A cell by name, matched without the escapes of its Verilog name
proc find_one {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Copies of a net through buffers and inverters below a source net, each with its polarity
# (1 for the source's own, 0 for its complement)
proc net_copies {net} {
    set copies [list [list $net 1]]
    set queue [list [list $net 1]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current polarity
        set queue [lrange $queue 1 end]
        foreach load [loads_of $current] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set next [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
            lappend copies [list $output $next]
            lappend queue [list $output $next]
        }
    }
    return $copies
}

# The copy of the given polarity with a pin nearest a point, or "" if none. A new load taps
# the net there, so a flop's weak output is not stretched to a far cluster when a buffered
# copy already passes by.
proc nearest_copy {copies polarity point} {
    set best ""
    set best_distance 0
    foreach copy $copies {
        lassign $copy net sign
        if {$sign != $polarity} {
            continue
        }
        foreach iterm [$net getITerms] {
            set length [distance [inst_location [$iterm getInst]] $point]
            if {$best eq "" || $length < $best_distance} {
                set best $net
                set best_distance $length
            }
        }
    }
    return $best
}

# Objects of the change, found in the netlist by name and by connection. A register's copies
# start from its QN, so their polarity 1 is the register's complement; the reset's start from
# the core reset itself, active low.
proc metal_objects {block} {
    set objects [dict create]
    for {set bit 0} {$bit < 8} {incr bit} {
        set register [find_one $block "u_ring_node.tile_count\\\[$bit\\\]*"]
        dict set objects count_register,$bit $register
        dict set objects count_d,$bit [pin_net $register D]
    }
    set gate [find_one $block "u_ring_node.u_count_gate.*"]
    dict set objects count_gate $gate
    dict set objects count_enable [pin_net $gate ENA]
    set last_beat [find_one $block "u_ring_node.last_beat*"]
    dict set objects last_beat $last_beat
    dict set objects last_beat_copies [net_copies [pin_net $last_beat QN]]
    set clear [find_one $block "u_ring_node.clear_pulse*"]
    dict set objects clear_pulse $clear
    dict set objects clear_copies [net_copies [pin_net $clear QN]]
    set bypass [find_one $block "u_rst_sync_core.u_bypass"]
    dict set objects reset_copies [net_copies [pin_net $bypass Y]]
    set armed [find_one $block "u_ring_node.u_config_receiver.armed*"]
    dict set objects armed $armed
    dict set objects armed_d [pin_net $armed D]
    dict set objects armed_copies [net_copies [pin_net $armed QN]]
    set request [find_one $block "u_ring_node.u_config_receiver.u_request_sync.stage_2*"]
    dict set objects request_copies [net_copies [pin_net $request QN]]
    return $objects
}

# A net that is exactly the clear pulse ANDed with the core reset, if synthesis left one: the
# output of a two-input AND of the two, or of a NOR2 of their complements
proc reset_qualified_clear {objects} {
    set clear_nets [dict create]
    foreach copy [dict get $objects clear_copies] {
        dict set clear_nets [[lindex $copy 0] getName] [expr {1 - [lindex $copy 1]}]
    }
    set reset_nets [dict create]
    foreach copy [dict get $objects reset_copies] {
        dict set reset_nets [[lindex $copy 0] getName] [lindex $copy 1]
    }
    foreach copy [dict get $objects clear_copies] {
        foreach load [loads_of [lindex $copy 0]] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set want [expr {[string match AND2* $master] ? 1 : [string match NOR2* $master] ? 0 : -1}]
            if {$want < 0} {
                continue
            }
            set inputs [lmap pin {A B} {[[$inst findITerm $pin] getNet] getName}]
            set clear_hit [lsearch -all -inline [lmap name $inputs {expr {[dict exists $clear_nets $name] && [dict get $clear_nets $name] == $want}}] 1]
            set reset_hit [lsearch -all -inline [lmap name $inputs {expr {[dict exists $reset_nets $name] && [dict get $reset_nets $name] == $want}}] 1]
            if {[llength $clear_hit] && [llength $reset_hit]} {
                return [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Free spare cells of the recovery by cluster and kind: a spare is free while all its inputs
# sit on its cluster's tie net
proc free_spares {block} {
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_(nand2|nor2|inv|buf|aoi22|mux)} [$inst getName] -> cluster kind]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "spare_${cluster}_low"} {
                set free 0
            }
        }
        if {$free} {
            dict lappend spares $cluster $kind $inst
        }
    }
    return $spares
}

proc spare_cluster {inst} {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    return $cluster
}

# Spares of the given kinds from the nearest cluster that has them all free; they are then
# taken, unless take is 0. Functions that share nets stay in one cluster this way.
proc take_spares {kinds point {take 1}} {
    upvar spares spares
    set best ""
    foreach cluster [dict keys $spares] {
        set free [dict get $spares $cluster]
        set cells {}
        foreach kind $kinds {
            set index [lsearch -exact $free $kind]
            if {$index < 0} {
                set cells {}
                break
            }
            lappend cells [lindex $free [expr {$index + 1}]]
            set free [lreplace $free $index [expr {$index + 1}]]
        }
        if {![llength $cells]} {
            continue
        }
        set length [distance [inst_location [lindex $cells 0]] $point]
        if {$best eq "" || $length < $best_distance} {
            set best $cluster
            set best_distance $length
            set best_cells $cells
            set best_free $free
        }
    }
    if {$best eq ""} {
        if {!$take} {
            return {}
        }
        error "no cluster has free spares $kinds"
    }
    if {$take} {
        dict set spares $best $best_free
    }
    return $best_cells
}

proc compare_distance {point a b} {
    return [expr {[distance $point $a] - [distance $point $b]}]
}

# The patched logic as spare gates. Each entry: function, spare cell, its inputs by pin (a net
# name, or a new net that an earlier entry drives), its output net, and the pins that move
# onto that output.
proc metal_mapping {block objects} {
    global metal_prefix
    set spares [free_spares $block]
    set mapping {}
    set xs {}
    set ys {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lassign [inst_location [dict get $objects count_register,$bit]] x y
        lappend xs $x
        lappend ys $y
    }
    set place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

    # core clear, the clear pulse ANDed with the core reset, and the bit-0 multiplexer
    set core_clear [reset_qualified_clear $objects]
    set last_beat [nearest_copy [dict get $objects last_beat_copies] 0 $place]
    set kinds [list inv mux]
    if {$core_clear eq ""} {
        lappend kinds nor2 buf
    }
    if {$last_beat eq ""} {
        lappend kinds inv
    }
    set cells [take_spares $kinds $place]
    lassign $cells inverter multiplexer
    set cells [lrange $cells 2 end]
    # A NOR2x1 alone drives the clear to five clusters with over 500 ps of slew at SS, so the
    # far clusters take it through buffers, given at the end. Until then @core_clear stands in
    # for the far clusters' net.
    set far_clear ""
    if {$core_clear eq ""} {
        set clear_n [nearest_copy [dict get $objects clear_copies] 1 $place]
        set reset_n [nearest_copy [dict get $objects reset_copies] 0 $place]
        set local_clear ${metal_prefix}core_clear_local
        lappend mapping [list "core clear" [lindex $cells 0] [list A [$clear_n getName] B [$reset_n getName]] $local_clear {}]
        set far_clear [lindex $cells 1]
        set cells [lrange $cells 2 end]
    } else {
        set local_clear [$core_clear getName]
    }
    set core_clear @core_clear
    lappend mapping [list "core clear, inverted" $inverter [list A $local_clear] ${metal_prefix}core_clear_n {}]
    if {$last_beat eq ""} {
        set last_beat_n [nearest_copy [dict get $objects last_beat_copies] 1 $place]
        set last_beat ${metal_prefix}last_beat
        lappend mapping [list "last beat" [lindex $cells 0] [list A [$last_beat_n getName]] $last_beat {}]
    } else {
        set last_beat [$last_beat getName]
    }
    set register [dict get $objects count_register,0]
    lappend mapping [list "count bit 0" $multiplexer [list A1 $local_clear A2 $last_beat B1 ${metal_prefix}core_clear_n \
        B2 [[dict get $objects count_d,0] getName]] ${metal_prefix}count_d_0 [list [list [$register getName] D]]]

    # count bits 1 to 7: the increment, cleared
    for {set bit 1} {$bit < 8} {incr bit} {
        set register [dict get $objects count_register,$bit]
        lassign [take_spares {inv nor2} [inst_location $register]] inverter gate
        lappend mapping [list "count bit $bit, increment inverted" $inverter [list A [[dict get $objects count_d,$bit] getName]] \
            ${metal_prefix}count_increment_n_$bit {}]
        lappend mapping [list "count bit $bit" $gate [list A $core_clear B ${metal_prefix}count_increment_n_$bit] \
            ${metal_prefix}count_d_$bit [list [list [$register getName] D]]]
    }

    # count gate: opens for the clear too. The old enable comes from a NAND2x1, which cannot
    # drive it to a far cluster on M2 to M4, so a NAND2 of the count's own cluster serves as
    # the inverter where that cluster has no inverter left.
    set gate [dict get $objects count_gate]
    set place [inst_location $gate]
    lassign [take_spares {nor2 inv} $place] nor inverter
    set near [take_spares {nor2 nand2} [inst_location $multiplexer] 0]
    if {[llength $near] && [distance [inst_location [lindex $near 0]] $place] < [distance [inst_location $nor] $place]} {
        dict lappend spares [spare_cluster $nor] nor2 $nor inv $inverter
        lassign [take_spares {nor2 nand2} [inst_location $multiplexer]] nor inverter
        set inverter_inputs [list A ${metal_prefix}count_enable_n B ${metal_prefix}count_enable_n]
    } else {
        set inverter_inputs [list A ${metal_prefix}count_enable_n]
    }
    lappend mapping [list "count gate enable, inverted" $nor [list A [[dict get $objects count_enable] getName] B $core_clear] \
        ${metal_prefix}count_enable_n {}]
    lappend mapping [list "count gate enable" $inverter $inverter_inputs ${metal_prefix}count_enable \
        [list [list [$gate getName] ENA]]]

    # The far clusters' clear: on M2 to M4 one buffer could not hold the slew under 320 ps at the
    # clusters north and south of the count, so each side has its own.
    if {$far_clear eq ""} {
        set mapping [string map [list @core_clear $local_clear] $mapping]
    } else {
        set home [lindex [inst_location $far_clear] 1]
        set home_cluster [spare_cluster $far_clear]
        set sides [dict create]
        foreach entry $mapping {
            if {[string match *@core_clear* [lindex $entry 2]] && [spare_cluster [lindex $entry 1]] ne $home_cluster} {
                dict lappend sides [expr {[lindex [inst_location [lindex $entry 1]] 1] > $home ? "north" : "south"}] \
                    [inst_location [lindex $entry 1]]
            }
        }
        set nets [dict create]
        foreach side [lsort [dict keys $sides]] {
            if {[dict size $nets] == 0} {
                set buffer $far_clear
            } else {
                set nearest [lindex [lsort -command [list compare_distance [inst_location $far_clear]] [dict get $sides $side]] 0]
                set buffer [lindex [take_spares {buf} $nearest] 0]
            }
            dict set nets $side ${metal_prefix}core_clear_$side
            lappend mapping [list "core clear, buffered $side" $buffer [list A $local_clear] ${metal_prefix}core_clear_$side {}]
        }
        set resolved {}
        foreach entry $mapping {
            if {[string match *@core_clear* [lindex $entry 2]]} {
                if {[spare_cluster [lindex $entry 1]] eq $home_cluster} {
                    set net $local_clear
                } else {
                    set net [dict get $nets [expr {[lindex [inst_location [lindex $entry 1]] 1] > $home ? "north" : "south"}]]
                }
                lset entry 2 [string map [list @core_clear $net] [lindex $entry 2]]
            }
            lappend resolved $entry
        }
        set mapping $resolved
    }

    # configuration receiver: armed through its reset
    set armed [dict get $objects armed]
    set place [inst_location $armed]
    set armed_true [nearest_copy [dict get $objects armed_copies] 0 $place]
    set kinds [expr {$armed_true eq "" ? {nor2 nand2 inv} : {nor2 nand2}}]
    lassign [take_spares $kinds $place] nor nand inverter
    if {$armed_true eq ""} {
        lappend mapping [list "armed" $inverter [list A [[pin_net $armed QN] getName]] ${metal_prefix}armed {}]
        set armed_true ${metal_prefix}armed
    } else {
        set armed_true [$armed_true getName]
    }
    set request_n [nearest_copy [dict get $objects request_copies] 1 $place]
    lappend mapping [list "armed, held low" $nor [list A $armed_true B [$request_n getName]] ${metal_prefix}armed_hold_n {}]
    set reset [nearest_copy [dict get $objects reset_copies] 1 $place]
    lappend mapping [list "armed next" $nand [list A [$reset getName] B ${metal_prefix}armed_hold_n] ${metal_prefix}armed_d \
        [list [list [$armed getName] D]]]
    return $mapping
}

# The mapping applied to the database; returns the names of the nets whose pins changed
proc metal_apply {block mapping} {
    set changed [dict create]
    foreach entry $mapping {
        lassign $entry function inst inputs output loads
        set net [$block findNet $output]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $output]
        }
        dict set changed $output 1
        $inst setDoNotTouch 0
        foreach {pin name} $inputs {
            set iterm [$inst findITerm $pin]
            set tie [$iterm getNet]
            dict set changed [$tie getName] 1
            set source [$block findNet $name]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block $name]
            }
            set held [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch $held
            $iterm connect $source
            dict set changed $name 1
        }
        [$inst findITerm Y] connect $net
        foreach load $loads {
            lassign $load cell pin
            set iterm [[$block findInst $cell] findITerm $pin]
            dict set changed [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect $net
        }
        $inst setDoNotTouch 1
    }
    return [lsort [dict keys $changed]]
}

# Half the perimeter of a net's pins, in microns
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [inst_location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Every routed net but the changed ones becomes special, its wires and vias copied shape by
# shape, so that the router treats it as fixed metal and routes only the changed nets. The
# held nets' wires go back as they were when the routes are spliced into the real DEF.
proc hold_as_special {block changed} {
    set skip [dict create]
    foreach name $changed {
        dict set skip $name 1
    }
    set held 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
            incr held
        }
        $net setSpecial
    }
    return $held
}

# Setup at SS and hold at FF of the paths into each pin
proc report_endpoints {report mode pins} {
    foreach pin $pins {
        foreach {corner kind} {ss max ff min} {
            sta::with_output_to_variable text {
                report_checks -to [get_pins $pin] -path_delay $kind -corner $corner -format end
            }
            if {![regexp {(-?[0-9.]+)\s+\(?(MET|VIOLATED)} $text -> slack]} {
                error "no $kind path to $pin at $corner"
            }
            puts $report [format "%s %-52s %s slack %s" $mode $pin [expr {$kind eq "max" ? "setup at SS" : "hold at FF"}] $slack]
        }
    }
}
