# Shared by the metal-only steps of release 2.2 on the routed grade top

source $::env(FLOW_DIR)/metal/common.tcl

# Objects of the change, found by name and by connection. The acknowledge register's D net is
# its next value with the core reset folded in. A register's QN is its complement.
proc command_objects {block} {
    set objects [dict create]
    set acknowledge [find_one $block "u_ring_node.u_config_receiver.acknowledge*"]
    dict set objects acknowledge $acknowledge
    dict set objects acknowledge_next [pin_net $acknowledge D]
    set request [find_one $block "u_ring_node.u_config_receiver.u_request_sync.stage_2*"]
    dict set objects request $request
    dict set objects request_copies [net_copies [pin_net $request QN]]
    foreach name {restart clear} {
        set register [find_one $block "u_ring_node.${name}_pulse*"]
        dict set objects $name $register
        dict set objects ${name}_next [pin_net $register D]
    }
    return $objects
}

# Free spares by cluster and kind. A gate is free while all its inputs sit on its cluster's tie
# net, a flop while its D does, since its scan pins serve the chain.
proc free_grade_spares {block} {
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_(nand2|nor2|inv|buf|aoi22|mux|flop)} [$inst getName] -> cluster kind]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] ne "D")} {
                continue
            }
            if {[[$iterm getNet] getName] ne "spare_${cluster}_low"} {
                set free 0
            }
        }
        if {$free} {
            dict lappend spares $cluster $kind $inst
        }
    }
    return $spares
}

# The patched receiver on one spare cluster. Each entry: function, spare cell, its inputs by
# pin, its output pin and net, and the pins that move onto that net. The flop keeps its QN net,
# which goes on along its scan chain.
#   taken next = request & (taken | acknowledge next), as AOI22 of QN(taken) and the complement
#   of acknowledge next, and QN of the request's second stage twice
#   restart next = restart next & QN(taken), by the AO22 with its second pair left tied low
#   clear next = clear next & QN(taken), by a NAND2 and an inverter
proc command_mapping {block objects} {
    global metal_prefix
    set spares [free_grade_spares $block]
    set xs {}
    set ys {}
    foreach name {acknowledge request restart clear} {
        lassign [inst_location [dict get $objects $name]] x y
        lappend xs $x
        lappend ys $y
    }
    set place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    lassign [take_spares {flop inv aoi22 mux nand2 inv} $place] flop inverter gate masker nand last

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
    lappend mapping [list "clear next, masked" $last [list A ${metal_prefix}clear_next_n] \
        Y ${metal_prefix}clear_next [list [list [[dict get $objects clear] getName] D]]]
    return $mapping
}

# The mapping applied to the database; returns the names of the nets whose pins changed
proc command_apply {block mapping} {
    set changed [dict create]
    foreach entry $mapping {
        lassign $entry function inst inputs pin output loads
        set net [$block findNet $output]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $output]
        }
        $inst setDoNotTouch 0
        foreach {input name} $inputs {
            set iterm [$inst findITerm $input]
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
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            $iterm connect $net
        }
        if {[llength $loads]} {
            dict set changed $output 1
        }
        foreach load $loads {
            lassign $load cell load_pin
            set owner [$block findInst $cell]
            set owner_held [$owner isDoNotTouch]
            $owner setDoNotTouch 0
            set iterm [$owner findITerm $load_pin]
            set old [$iterm getNet]
            dict set changed [$old getName] 1
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
            $iterm connect $net
            $owner setDoNotTouch $owner_held
        }
        $inst setDoNotTouch 1
    }
    return [lsort [dict keys $changed]]
}
