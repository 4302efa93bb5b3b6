# SLVT share of the cells: check_slvt.tcl TILE_NETLIST TOP_NETLIST
# Each tile and the whole design (eight tiles and the top's own cells) hold at most 25%.

lassign $argv tile_netlist top_netlist
set limit 25.0
set failures 0

# Cell instances of a netlist by threshold, and instances of other modules by name
proc count_cells {netlist} {
    set file [open $netlist]
    set counts [dict create cells 0 slvt 0]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\S+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $line -> cell vt]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
                continue
            }
            dict incr counts cells
            if {$vt eq "SL"} {
                dict incr counts slvt
            }
        } elseif {[regexp {^\s*(dba_tile|fakeram_\w+)\s+\S+\s*\(} $line -> module]} {
            dict incr counts $module
        }
    }
    close $file
    return $counts
}

proc share {slvt cells} {
    expr {$cells ? 100.0 * $slvt / $cells : 100.0}
}

if {[catch {count_cells $tile_netlist} tile] || [catch {count_cells $top_netlist} top]} {
    puts "FAIL cannot read the netlists: $tile $top"
    exit 1
}
set tiles [expr {[dict exists $top dba_tile] ? [dict get $top dba_tile] : 0}]
if {$tiles != 8 || [dict get $tile cells] == 0 || [dict get $top cells] == 0} {
    puts "FAIL found $tiles tile instances, [dict get $tile cells] tile cells and [dict get $top cells] top cells"
    exit 1
}

set rows [list \
    [list "dba_tile, each of u_tile_0 to u_tile_7" [dict get $tile slvt] [dict get $tile cells]] \
    [list "dba_top, own cells" [dict get $top slvt] [dict get $top cells]] \
    [list "overall" [expr {8 * [dict get $tile slvt] + [dict get $top slvt]}] [expr {8 * [dict get $tile cells] + [dict get $top cells]}]]]
foreach row $rows {
    lassign $row name slvt cells
    set percent [share $slvt $cells]
    set judged [expr {$name ne "dba_top, own cells"}]
    set verdict [expr {!$judged ? "" : $percent > $limit ? "FAIL" : "pass"}]
    puts [format "%-40s %7d cells %6d SLVT %5.1f%% %s" $name $cells $slvt $percent $verdict]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
if {$failures} {
    puts "slvt share: $failures [expr {$failures == 1 ? "figure" : "figures"}] over $limit%"
    exit 1
}
puts "slvt share: pass"
