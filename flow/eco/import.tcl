# ECO import: the patched netlist's cones into the routed database, dead gates swept

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# timing of the released top on sign-off's parasitics, for the record, and on the flow's own
# extraction, which sets the ECO's setup aim
read_signoff_parasitics
report_worst "released top on sign-off's parasitics"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst "released top on the flow's extraction"
write_eco_list $::env(STAGE_DIR)/eco_released_setup.txt [format %.1f [sta::worst_slack -max -corner ss]]

source $::env(ECO_CONES)

# A cone input that names a port takes the port's input buffer where it has one, so that
# the port keeps a single load.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc eco_net {reference} {
    if {[regexp {^@port:(.*)$} $reference -> name]} {
        return [port_net $name]
    }
    if {[regexp {^@pin:(.*):(\w+)$} $reference -> name pin]} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "cone input $name is not in the database"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "${::eco_prefix}[$inst getName]_$pin"]
            [$inst findITerm $pin] connect $net
        }
        return $net
    }
    set net [$::block findNet $reference]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $reference]
    }
    return $net
}

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# New registers take their scan twin at once, as the flow's scan swap does. Clock and scan
# enable pins are joined after placement, to the nearest sink of the same net.
set added {}
set deferred {}
foreach entry $eco_registers {
    lassign $entry name master connections
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} $master -> size flavour]} {
        set master SDFH$size$flavour
    }
    # Registers are named as the flow names them, with their brackets escaped.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    lappend added $inst
    dict for {pin reference} $connections {
        if {[lindex $reference 0] eq "@nearest"} {
            lappend deferred [list $name $pin [lrange $reference 1 end]]
        } else {
            [$inst findITerm $pin] connect [eco_net $reference]
        }
    }
    if {[string match SDFH* $master]} {
        lappend deferred [list $name SE {}]
    }
}

foreach entry $eco_gates {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    lappend added $inst
    dict for {pin reference} $connections {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}

# changed registers leave their old cones
set released {}
foreach entry $eco_changed {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    lappend released [$old getName]
}

# Dead gates: the old cones' cells that now drive nothing, swept back to the registers.
# Nets that lose a pin but stay are routed again later.
set removed {}
set touched {}
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getBTerms]]} {
        lappend touched [$net getName]
        continue
    }
    set readers 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers || $driver eq "NULL" || ![combinational $driver]} {
        lappend touched [$net getName]
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend released [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# New cells start at the mean of the placed cells they connect to, repeated so that cells
# joined only to new ones follow.
foreach pass {1 2 3 4} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
set unplaced [lsearch -all -inline -not [lmap inst $added {$inst isPlaced}] 1]
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells found no placed neighbour"
}

global_connect
write_eco_list $::env(STAGE_DIR)/eco_added.txt [lmap inst $added {list [$inst getName] [[$inst getMaster] getName]}]
write_eco_list $::env(STAGE_DIR)/eco_removed.txt $removed
write_eco_list $::env(STAGE_DIR)/eco_deferred.txt $deferred
write_eco_list $::env(STAGE_DIR)/eco_touched_import.txt [lsort -unique $touched]
puts "eco import: [llength $added] cells added, [llength $removed] removed, [llength $eco_changed] registers rewired"

save_stage eco_import
