# Length and inversions of each scan chain of a stage, walked from its input port

source $::env(LEVEL_DIR)/scan_stitch.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# A hardened block's chains, as this script wrote them for the block's own level
set through_chains [dict create]
if {[info exists ::env(THROUGH_CHAINS)]} {
    set file [open $::env(THROUGH_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+) inverted ([01])$} $line -> index length inverted]} {
            dict set through_chains $index [list $length $inverted]
        }
    }
    close $file
}

# Chain elements that a net reaches, through buffers and inverters: flops by their SI pin,
# blocks by a scan input, and output ports. Each comes with the inversions on the way.
proc reached {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                set step [regexp {^INV} $master]
                lappend found {*}[reached [$out getNet] [expr {$inverted + $step}]]
            }
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $iterm $inverted]
        }
    }
    return $found
}

set output [open $::env(CHAINS_OUT) w]
set failed 0
foreach chain $scan_chains {
    lassign $chain -> in_port out_port through
    regexp {\[(\d+)\]} $in_port -> index
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set inverted 0
    set ended 0
    set passed 0
    while {!$ended} {
        set found [reached $net 0]
        set next [lsearch -all -inline -not -index 0 $found port]
        set ports [lsearch -all -inline -index 0 $found port]
        set end [lsearch -exact -index 1 -inline $ports $out_port]
        if {[llength $next] == 0 && [llength $end]} {
            incr inverted [lindex $end 2]
            set ended 1
            continue
        }
        if {[llength $next] != 1} {
            puts "FAIL chain $index: [llength $next] successors after $length flops"
            set failed 1
            break
        }
        lassign [lindex $next 0] kind element step
        incr inverted $step
        if {$kind eq "flop"} {
            incr length
            incr inverted
            set net [[$element findITerm QN] getNet]
        } else {
            set passing [list [[$element getInst] getName] [[$element getMTerm] getName]]
            if {$passing ne [lrange $through 0 1]} {
                puts "FAIL chain $index: passes [join $passing /], not [join [lrange $through 0 1] /]"
                set failed 1
                break
            }
            set passed 1
            regexp {\[(\d+)\]} [[$element getMTerm] getName] -> inner
            if {![dict exists $through_chains $inner]} {
                puts "FAIL chain $index: no length for chain $inner of [[$element getInst] getName]"
                set failed 1
                break
            }
            lassign [dict get $through_chains $inner] inner_length inner_inverted
            incr length $inner_length
            incr inverted $inner_inverted
            set net [[[$element getInst] findITerm scan_out\[$inner\]] getNet]
        }
        if {$net eq "NULL"} {
            puts "FAIL chain $index: open after $length flops"
            set failed 1
            break
        }
    }
    if {$ended && [llength $through] && !$passed} {
        puts "FAIL chain $index: does not pass [lindex $through 0]"
        set failed 1
    } elseif {$ended} {
        set line "chain $index length $length inverted [expr {$inverted % 2}]"
        puts $output $line
        puts $line
    }
}
close $output
if {$failed} {
    exit 1
}
