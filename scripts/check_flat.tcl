# Flat timing figures of the top: check_flat.tcl timing REPORT... | check_flat.tcl loop ?-limit PS? REPORT
# Every mode and corner needs setup and hold slack of at least 0, and every tile instance
# an accumulate loop slack of at least 40 ps at SS, timed as sign-off times it.

package require json

set what [lindex $argv 0]
set reports [lrange $argv 1 end]
set loop_limit 40.0
if {[lindex $reports 0] eq "-limit"} {
    set loop_limit [lindex $reports 1]
    set reports [lrange $reports 2 end]
    if {![string is double -strict $loop_limit]} {
        puts "FAIL the limit $loop_limit is no number"
        exit 1
    }
}
set setup_uncertainty 25.0
set derate_early 0.95
set derate_late 1.05
set instances {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set failures {}

proc fail {reason} {
    lappend ::failures $reason
}

proc read_lines {path} {
    if {[catch {open $path} file]} {
        fail "cannot read $path"
        return {}
    }
    set lines [split [read $file] \n]
    close $file
    return $lines
}

proc finish {label} {
    foreach reason $::failures {
        puts "FAIL $reason"
    }
    set count [llength $::failures]
    if {$count} {
        puts "$label: $count [expr {$count == 1 ? "miss" : "misses"}]"
        exit 1
    }
    puts "$label: pass"
    exit 0
}

# setup and hold of every mode and corner
if {$what eq "timing"} {
    set found 0
    foreach report $reports {
        set seen 0
        foreach line [read_lines $report] {
            if {[regexp {^(\w+) (\w+) (setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+)$} $line -> mode corner check wns tns]} {
                incr seen
                set verdict [expr {$wns < 0 ? "FAIL" : "pass"}]
                puts [format "%-5s %-3s %-6s WNS %8.1f ps  TNS %10.1f ps  %s" $mode $corner $check $wns $tns $verdict]
                if {$wns < 0} {
                    fail "$mode $corner $check slack $wns ps"
                }
            }
        }
        if {$seen != 2} {
            fail "$report gives $seen of 2 figures"
        }
        incr found $seen
    }
    if {!$found} {
        fail "no figures"
    }
    finish "flat timing"
}

if {$what ne "loop" || [llength $reports] != 1} {
    puts "FAIL usage: check_flat.tcl timing REPORT... | check_flat.tcl loop ?-limit PS? REPORT"
    exit 1
}
set report [lindex $reports 0]
if {![file readable $report]} {
    fail "cannot read $report"
    finish "loop slack"
}

# the flat session's lines: inputs, constraints, and a row, pins and nets for each instance
set timed {}
set inputs {}
set constraints {}
set sdc_file {}
set rows {}
set pins {}
set nets {}
foreach line [read_lines $report] {
    if {[string trim $line] eq "" || [regexp {^\w+ \w+ (setup|hold) wns -?[0-9.]+ tns -?[0-9.]+$} $line]} {
        continue
    }
    if {[catch {llength $line} size] || $size < 2} {
        fail "unread line in $report: $line"
        continue
    }
    set kind [lindex $line 0]
    switch -- $kind {
        timed {
            set timed [lrange $line 1 end]
        }
        input {
            dict set inputs [lindex $line 1] [lrange $line 2 end]
        }
        constraints {
            lassign [lrange $line 1 end] constraints sdc_file
        }
        loop - pins - nets {
            set store [dict get {loop rows pins pins nets nets} $kind]
            set instance [lindex $line 1]
            if {$size != 3 || [dict exists [set $store] $instance]} {
                fail "unread or repeated $kind line of $instance in $report"
                continue
            }
            dict set $store $instance [lindex $line 2]
        }
        default {
            fail "unread line in $report: $line"
        }
    }
}

# Sign-off's extraction serves only while its run is of the layout under check, as it stands.
set sources {}
foreach level {dba_top dba_tile} {
    if {![dict exists $inputs $level] || [llength [dict get $inputs $level]] != 4} {
        fail "$report names no netlist, parasitics and layout of $level"
        continue
    }
    lassign [dict get $inputs $level] run netlist spef layout
    if {$run eq "layout"} {
        lappend sources $level $netlist $spef "the layout's own extraction"
        continue
    }
    if {[catch {
        set file [open $run/report.json]
        set record [json::json2dict [read $file]]
        close $file
        set verdict [dict get $record verdict]
        set recorded [dict get $record inputs]
    }]} {
        fail "cannot read the sign-off record $run/report.json"
        continue
    }
    set layouts 0
    set judged 0
    set stale 0
    dict for {path hash} $recorded {
        if {[file extension $path] ne ".def"} {
            continue
        }
        incr layouts
        if {![file exists $path] || [lindex [exec sha256sum $path] 0] ne $hash} {
            fail "the sign-off run in $run timed another layout than $path"
            set stale 1
        }
        if {[file normalize $path] eq [file normalize $layout]} {
            set judged 1
        }
    }
    if {!$layouts} {
        fail "the sign-off record $run/report.json names no layout"
    } elseif {!$judged} {
        fail "the sign-off run in $run is not of $layout, the $level under check"
    }
    if {$judged && !$stale} {
        set origin "sign-off's extraction of $layout, run $run (verdict $verdict)"
    } else {
        set origin "sign-off's extraction in run $run, which is not of $layout as it stands"
    }
    lappend sources $level $netlist $spef $origin
}

if {$timed ne {func ss 1}} {
    fail "the flat session timed '$timed', not mode func at SS with propagated clocks"
}

# constraints as the flat session read them, evaluated with stand-ins for the object queries
set exceptions {}
set derates {}
set instance_derates {}
set uncertainties {}
set periods {}
set cases {}
proc sdc_objects {kind args} {
    lmap name [lindex $args end] {string cat $kind: $name}
}
proc flatten {value} {
    set objects {}
    foreach item $value {
        if {[regexp {^(clock|port|pin|cell|net|lib_cell|lib_pin):} $item]} {
            lappend objects $item
        } elseif {[llength $item] == 1 && [lindex $item 0] eq $item} {
            lappend objects name:$item
        } else {
            lappend objects {*}[flatten $item]
        }
    }
    return $objects
}
proc sdc_exception {command args} {
    set points {}
    set flags {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$command eq "set_disable_timing" && $word in {-from -to}} {
            incr index
        } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge side]} {
            incr index
            lappend points $side [flatten [lindex $args $index]]
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {[string match -* $word]} {
            lappend flags $word
        } elseif {$command eq "set_disable_timing"} {
            lappend points object [flatten $word]
        }
    }
    lappend ::exceptions [list $command $flags $points]
}
proc sdc_derate {args} {
    set types {}
    set paths {}
    set edges {}
    set objects {}
    set value {}
    foreach word $args {
        switch -- $word {
            -cell_delay - -net_delay { lappend types [string range $word 1 end] }
            -data - -clock { lappend paths [string range $word 1 end] }
            -early - -late { lappend edges [string range $word 1 end] }
            -rise - -fall - -static - -dynamic {}
            -cell_check { lappend types cell_check }
            default {
                if {[string is double -strict $word]} {
                    set value $word
                } else {
                    lappend objects {*}[flatten $word]
                }
            }
        }
    }
    if {[llength $objects]} {
        lappend ::instance_derates [list $value $objects]
        return
    }
    foreach type [expr {[llength $types] ? $types : {cell_delay net_delay}}] {
        foreach path [expr {[llength $paths] ? $paths : {clock data}}] {
            foreach edge [expr {[llength $edges] ? $edges : {early late}}] {
                dict set ::derates "$type $path $edge" $value
            }
        }
    }
}
proc sdc_uncertainty {args} {
    if {[lindex $args 0] eq "-setup" && [llength $args] == 3} {
        foreach clock [lindex $args 2] {
            regsub {^clock:} $clock {} clock
            dict set ::uncertainties $clock [lindex $args 1]
        }
    }
}
proc sdc_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    dict set ::periods $name [lindex $args [expr {[lsearch $args -period] + 1}]]
}
proc sdc_case {value objects} {
    foreach object [flatten $objects] {
        dict set ::cases [regsub {^\w+:} $object {}] $value
    }
}

set sdc [interp create -safe]
$sdc eval {proc unknown {args} {}}
foreach {command kind} {get_clocks clock get_ports port get_pins pin get_cells cell get_nets net get_lib_cells lib_cell get_lib_pins lib_pin} {
    interp alias $sdc $command {} sdc_objects $kind
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
    interp alias $sdc $command {} sdc_exception $command
}
interp alias $sdc set_timing_derate {} sdc_derate
interp alias $sdc set_clock_uncertainty {} sdc_uncertainty
interp alias $sdc create_clock {} sdc_clock
interp alias $sdc set_case_analysis {} sdc_case
if {$constraints eq "" || $sdc_file eq ""} {
    fail "$report names no constraints as read, or not the SDC that they were read from"
    finish "loop slack"
} elseif {[catch {
    set file [open $constraints]
    set text [read $file]
    close $file
    $sdc eval $text
} problem]} {
    fail "cannot evaluate the constraints as read in $constraints: $problem"
    finish "loop slack"
}

foreach type {cell_delay net_delay} {
    foreach path {clock data} {
        foreach edge {early late} {
            set wanted [set derate_$edge]
            if {![dict exists $derates "$type $path $edge"]} {
                fail "no $edge derate on $path $type in $constraints"
            } elseif {abs([dict get $derates "$type $path $edge"] - $wanted) > 1e-6} {
                fail "$edge derate [dict get $derates "$type $path $edge"] on $path $type, not $wanted"
            }
        }
    }
}
if {![dict exists $cases scan_en] || [dict get $cases scan_en] ne "0"} {
    fail "the constraints as read do not hold scan_en at 0, as mode func does"
}

# each instance's worst loop path, judged
set keys {start end arrival required slack registers check group path_delay launch_clock capture_clock capture period uncertainty}
set numbers {arrival required slack registers capture period uncertainty}
set table {}
set plain 1
foreach instance $instances {
    if {![dict exists $rows $instance]} {
        fail "$instance has no loop row in $report"
        continue
    }
    set row [dict get $rows $instance]
    if {[catch {dict size $row}]} {
        fail "the loop row of $instance cannot be read"
        continue
    }
    set unread {}
    foreach key $keys {
        if {![dict exists $row $key] || ($key in $numbers && ![string is double -strict [dict get $row $key]])} {
            lappend unread $key
        }
    }
    if {[llength $unread]} {
        fail "the loop row of $instance lacks a readable [join $unread {, }]"
        continue
    }
    dict with row {}
    set clock $capture_clock
    if {$slack < $loop_limit} {
        fail [format "%s loop slack %.1f ps is under %.1f ps" $instance $slack $loop_limit]
    }
    if {$check ne "setup" || $path_delay != 0 || $group ne $clock || $launch_clock ne $clock} {
        fail "the loop path of $instance is a $check check in group $group from $launch_clock to $clock, path delay $path_delay"
        set plain 0
    }
    if {abs($capture - $period) > 0.05} {
        fail "the loop path of $instance is captured at $capture ps, not one period ($period ps) on"
        set plain 0
    }
    if {abs($uncertainty - $setup_uncertainty) > 0.05} {
        fail "the loop path of $instance carries $uncertainty ps of uncertainty, not $setup_uncertainty"
    }
    if {![dict exists $uncertainties $clock] || abs([dict get $uncertainties $clock] - $uncertainty) > 0.05} {
        fail "the setup uncertainty of $clock as read differs from its path's"
    }
    if {![dict exists $periods $clock] || abs([dict get $periods $clock] - $period) > 0.05} {
        fail "the period of $clock as read differs from its path's, so the units differ"
    }
    if {![dict exists $pins $instance] || ![dict exists $nets $instance]} {
        fail "$report lists no pins or nets of the loop path of $instance"
    }
    lappend table $instance $row
}
foreach instance [dict keys $rows] {
    if {$instance ni $instances} {
        fail "$report has a loop row of an unknown instance $instance"
    }
}

# An exception touches a loop when each of its given ends names the loop's clock, a loop
# register of the instance or one of its pins, and each -through names a pin or net of the
# reported path.
source flow/tile/timing.tcl
set touching {}
foreach exception $exceptions {
    lassign $exception command flags points
    foreach {instance row} $table {
        set registers "$instance/$loop_registers"
        set on_path [concat [dict get $pins $instance] [dict get $nets $instance]]
        set hits 1
        foreach {side objects} $points {
            set hit 0
            foreach object $objects {
                regexp {^(\w+):(.*)$} $object -> kind name
                switch -- $side {
                    from - to {
                        set hit [expr {($kind in {clock name} && $name eq [dict get $row capture_clock])
                            || ($kind in {cell pin name} && [string match $registers $name])}]
                    }
                    through {
                        set hit [expr {$name in $on_path}]
                    }
                    object {
                        set hit [expr {[string match $registers $name]
                            || [lsearch -glob $on_path "$name/*"] >= 0 || $name in $on_path}]
                    }
                }
                if {$hit} {
                    break
                }
            }
            set hits [expr {$hits && $hit}]
        }
        if {$hits} {
            set written [concat $command $flags]
            foreach {side objects} $points {
                set shown [lrange $objects 0 1]
                if {[llength $objects] > 2} {
                    lappend shown "and [expr {[llength $objects] - 2}] more"
                }
                lappend written -$side [join $shown]
            }
            lappend touching "[join $written] touches the loop of $instance"
        }
    }
}
foreach line $touching {
    fail $line
}

# the report
puts "Accumulate loop slack of each tile instance in dba_top"
puts ""
puts "The top is timed flat with all eight tile instances in one session of the layout tool, in"
puts "mode func at SS with propagated clocks, from these netlists and parasitics:"
puts ""
foreach {level netlist spef origin} $sources {
    puts [format "  %-9s %s" $level $netlist]
    puts [format "  %-9s %s" "" $spef]
    puts [format "  %-9s %s" "" $origin]
}
puts ""
puts "The tile's parasitics are read into each instance. The constraints are $sdc_file"
puts "in mode func, as sign-off reads it, and the session wrote them back to"
puts "$constraints. As read, they derate cell and net delays of clock and data"
puts "paths by $derate_early early and $derate_late late, and hold [join [lmap {name value} $cases {string cat $name " at " $value}] { and }]."
set named [lsort -unique [lmap entry $instance_derates {regsub {^\w+:([^/]*).*$} [lindex $entry 1 0] {\1}}]]
if {[llength $named]} {
    puts "Further derates name only the library cells [join $named {, }]."
}
puts "Arrival and required times count from the launching edge and include the clock tree."
puts [format "Every instance's loop must keep at least %.1f ps of setup slack." $loop_limit]
puts ""
puts [format "%-9s %-56s %-56s %8s %8s %6s %11s  %s" instance startpoint endpoint arrival required slack uncertainty verdict]
foreach {instance row} $table {
    regsub "^$instance/" [dict get $row start] {} start
    regsub "^$instance/" [dict get $row end] {} end
    set verdict [expr {[dict get $row slack] < $loop_limit ? "FAIL" : "pass"}]
    puts [format "%-9s %-56s %-56s %8.1f %8.1f %6.1f %11.1f  %s" $instance $start $end \
        [dict get $row arrival] [dict get $row required] [dict get $row slack] [dict get $row uncertainty] $verdict]
}
puts "(times in ps)"
puts ""
if {![llength $touching] && $plain} {
    puts "Exceptions: for none of the [llength $exceptions] timing exceptions as read (false and multicycle"
    puts "paths, maximum and minimum delays, disabled arcs) do all its -from, -to and -through points name"
    puts "the loop's clock, a loop register of the instance or a pin or net of the reported path. Every"
    puts "reported path is a setup check across one clock period with no path delay, so no timing"
    puts "exception touches these paths."
    puts ""
}
finish "loop slack"
