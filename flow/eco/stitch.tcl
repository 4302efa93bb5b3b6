# ECO clocks and scan: new sinks join the nearest leaf of their clock, new flops join a chain
# of their clock

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco/common.tcl
set block [ord::get_db_block]

set added [dict create]
foreach item [read_eco_list $::env(STAGE_DIR)/eco_added.txt] {
    dict set added [lindex $item 0] 1
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
    set best ""
    foreach candidate $candidates {
        if {$best eq "" || [distance $inst $candidate] < [distance $inst $best]} {
            set best $candidate
        }
    }
    return $best
}

# clock port behind a clock pin, through clock buffers, inverters and gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# released scan flops by clock port
set released_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $added [$inst getName]]} {
        dict lappend released_flops [clock_port [$inst findITerm CLK]] $inst
    }
}

# Clock and scan enable pins take the net of the nearest released sink of the same net, of
# the same kind of cell where there is one.
set touched {}
set joined [dict create]
set new_cells {}
foreach entry [read_eco_list $::env(STAGE_DIR)/eco_deferred.txt] {
    lassign $entry name pin candidates
    set inst [$block findInst $name]
    set kind [string range [[$inst getMaster] getName] 0 2]
    if {$pin eq "SE" && ![llength $candidates]} {
        set sinks [lmap flop [concat {*}[dict values $released_flops]] {list $flop SE}]
    } else {
        set sinks {}
        foreach candidate $candidates {
            regexp {^(.*):(\w+)$} $candidate -> sink_name sink_pin
            set sink [$block findInst $sink_name]
            if {$sink eq "NULL"} {
                error "no released sink $sink_name for $name/$pin"
            }
            lappend sinks [list $sink $sink_pin]
        }
    }
    set alike [lsearch -all -inline -glob [lmap sink $sinks {expr {[string match $kind* [[[lindex $sink 0] getMaster] getName]] ? $sink : ""}}] ?*]
    if {[llength $alike]} {
        set sinks $alike
    }
    set best [nearest $inst [lmap sink $sinks {lindex $sink 0}]]
    set sink_pin [lindex [lsearch -inline -index 0 $sinks $best] 1]
    set net [[$best findITerm $sink_pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
    dict set joined $name/$pin $best
    puts "$name/$pin joins [$net getName] of [$best getName]"
}

# A released clock gate drives its registers through a leaf buffer. A new gate gets a buffer
# of the same size behind it, copied from the gate whose clock it joined, so that its
# registers see the clock when their neighbours do (a register at a port must, within the
# port skew limit).
set buffered 0
foreach name [dict keys $added] {
    set gate [$block findInst $name]
    if {![string match ICG* [[$gate getMaster] getName]] || ![dict exists $joined $name/CLK]} {
        continue
    }
    set neighbour [dict get $joined $name/CLK]
    set master ""
    foreach iterm [[[$neighbour findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set master [[$iterm getInst] getMaster]
            break
        }
    }
    if {$master eq ""} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set leaf [odb::dbNet_create $block ${eco_prefix}clknet_$buffered]
    set buffer [odb::dbInst_create $block $master ${eco_prefix}clkbuf_$buffered]
    $gated setSigType CLOCK
    $leaf setSigType CLOCK
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $leaf
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] 1
    lappend new_cells [list [$buffer getName] [$master getName]]
    lappend touched [$gated getName] [$leaf getName]
    puts "$name drives its [llength $xs] registers through [$buffer getName] ([$master getName])"
    incr buffered
}
global_connect
set locked [lock_released $block [dict keys $added]]
detailed_placement
unlock_released $locked
check_placement -verbose

# Each new flop goes into a chain of its clock just ahead of the nearest released flop there,
# so that no chain changes its ends.
set stitched 0
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq "" || ![dict exists $released_flops $clock]} {
        error "new flop $name has no clock with a chain"
    }
    set next [nearest $inst [dict get $released_flops $clock]]
    set scan_in [$next findITerm SI]
    set previous [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $previous
    lappend touched [$previous getName] [[[$inst findITerm QN] getNet] getName]
    puts "chain on $clock: $name ahead of [$next getName]"
    incr stitched
}
puts "eco stitch: $stitched flops"

write_eco_list $::env(STAGE_DIR)/eco_touched_stitch.txt [lsort -unique $touched]
write_eco_list $::env(STAGE_DIR)/eco_added_stitch.txt $new_cells
save_stage eco_stitch
