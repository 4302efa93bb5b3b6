# Design checks on a placed stage, exiting 1 on any failure

source $::env(LEVEL_DIR)/layers.tcl
read_db $::env(STAGE_IN)
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set block [ord::get_db_block]
set failures {}

# every constraint must match something
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "constraints: $line"
    }
}
source $::env(RC_SCRIPT)

# every endpoint constrained, every register clocked, no loop
utl::teeStringBegin
check_setup -verbose
report_checks -unconstrained -path_delay max -group_path_count 1 -format end
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning|unconstrained} $line]} {
        lappend failures "timing setup: $line"
    }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# macros inside the die, on the grid, placed and apart
set core [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} {
            break
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# every supply pin on its net, and each supply net whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend failures "supply: [expr {$open_supplies - 5}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend failures "supply: no net $net"
    } elseif {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "design checks: [llength $failures] failures"
    exit 1
}
puts "design checks: pass"
