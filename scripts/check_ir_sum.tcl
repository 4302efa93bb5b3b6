# Static IR drop of a tile added to the top's, per rail:
#   check_ir_sum.tcl TILE_NAME TILE_REPORT TILE_DEF TOP_NAME TOP_REPORT TOP_DEF
# The two levels' drops add, and their sum holds at most 3% of the supply on each rail.

package require json

if {[llength $argv] != 6} {
    puts "FAIL usage: check_ir_sum.tcl TILE_NAME TILE_REPORT TILE_DEF TOP_NAME TOP_REPORT TOP_DEF"
    exit 1
}
lassign $argv tile_name tile_report tile_def top_name top_report top_def
set limit 3.0
set rails {VDD VSS}
set failures {}

# Drop in percent of each rail from the ir check of a sign-off report
proc rail_drops {report level layout rails} {
    if {![file readable $report]} {
        error "no sign-off report $report"
    }
    set file [open $report]
    set data [json::json2dict [read $file]]
    close $file
    if {![dict exists $data name] || [dict get $data name] ne $level} {
        error "$report is not a report of $level"
    }
    # The report must be of the layout under check, as it stands.
    set judged 0
    dict for {input hash} [dict get $data inputs] {
        if {[string match *.def $input]} {
            if {![file exists $input] || [lindex [exec sha256sum $input] 0] ne $hash} {
                error "$report judged another $input than the one now built"
            }
            if {[file normalize $input] eq [file normalize $layout]} {
                set judged 1
            }
        }
    }
    if {!$judged} {
        error "$report is not of $layout"
    }
    if {![dict exists $data checks ir]} {
        error "$report has no ir check"
    }
    set check [dict get $data checks ir]
    set drops [dict create]
    foreach item [dict get $check items] {
        set name [dict get $item name]
        set text [dict get $item text]
        foreach rail $rails {
            if {$name eq "drop/$rail" && [regexp {^(-?[0-9.]+) %} $text -> percent]} {
                dict set drops $rail [list $percent [dict get $item status] $text]
            }
        }
    }
    foreach rail $rails {
        if {![dict exists $drops $rail]} {
            error "$report gives no drop for $rail"
        }
    }
    return $drops
}

foreach {role level report layout} [list tile $tile_name $tile_report $tile_def top $top_name $top_report $top_def] {
    if {[catch {rail_drops $report $level $layout $rails} result]} {
        puts "FAIL $result"
        exit 1
    }
    set drops($role) $result
    foreach rail $rails {
        lassign [dict get $result $rail] percent status text
        puts [format "%-11s %-3s %6.3f%%  (%s: %s)" $level $rail $percent $status $text]
    }
}
foreach rail $rails {
    set sum [expr {[lindex [dict get $drops(tile) $rail] 0] + [lindex [dict get $drops(top) $rail] 0]}]
    set verdict [expr {$sum > $limit ? "FAIL" : "pass"}]
    puts [format "%-3s tile and top %6.3f%% (at most %.1f%%) %s" $rail $sum $limit $verdict]
    if {$sum > $limit} {
        lappend failures $rail
    }
}
if {[llength $failures]} {
    puts "ir sum: [join $failures " and "] over $limit%"
    exit 1
}
puts "ir sum: pass"
