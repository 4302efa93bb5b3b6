# Flat timing figures of the top: check_flat.tcl timing|loop REPORT...
# Every mode and corner needs setup and hold slack of at least 0, and every tile instance
# an accumulate loop slack of at least 40 ps.

set what [lindex $argv 0]
set reports [lrange $argv 1 end]
set loop_limit 40.0
set failures 0
set found 0

foreach report $reports {
    if {[catch {open $report} file]} {
        puts "FAIL cannot read $report"
        incr failures
        continue
    }
    set lines [split [read $file] \n]
    close $file
    set seen 0
    foreach line $lines {
        if {$what eq "timing" && [regexp {^(\w+) (\w+) (setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+)$} $line -> mode corner check wns tns]} {
            incr seen
            set verdict [expr {$wns < 0 ? "FAIL" : "pass"}]
            puts [format "%-5s %-3s %-6s WNS %8.1f ps  TNS %10.1f ps  %s" $mode $corner $check $wns $tns $verdict]
            if {$wns < 0} {
                incr failures
            }
        } elseif {$what eq "loop" && [regexp {^loop (\S+) slack (-?[0-9.]+) registers (\d+)$} $line -> tile slack registers]} {
            incr seen
            set verdict [expr {$slack < $loop_limit ? "FAIL" : "pass"}]
            puts [format "%-9s accumulate loop %6.1f ps (at least %.0f) over %d registers  %s" $tile $slack $loop_limit $registers $verdict]
            if {$slack < $loop_limit} {
                incr failures
            }
        }
    }
    set wanted [expr {$what eq "timing" ? 2 : 8}]
    if {$seen != $wanted} {
        puts "FAIL $report gives $seen of $wanted figures"
        incr failures
    }
    incr found $seen
}
if {!$found} {
    puts "FAIL no figures"
    incr failures
}
if {$failures} {
    puts "flat $what: $failures [expr {$failures == 1 ? "miss" : "misses"}]"
    exit 1
}
puts "flat $what: pass"
