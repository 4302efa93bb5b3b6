# Worst accumulate-loop path of each tile instance, sourced by flat_timing.tcl

source flow/tile/timing.tcl

# inputs and the constraints as read, for check_flat.tcl to judge
puts $report [list timed $::env(MODE) $::env(CORNER) $::env(PROPAGATED)]
foreach level {dba_top dba_tile} key {TOP TILE} {
    puts $report [list input $level $::env(${key}_RUN) $::env(${key}_NETLIST) $::env(${key}_SPEF) $::env(${key}_LAYOUT)]
}
set constraints [file rootname $::env(REPORT)].sdc
write_sdc $constraints
puts $report [list constraints $constraints $::env(SDC)]

file delete $::env(REPORT).loop
foreach tile $tiles {
    set loop [get_cells $tile/$loop_registers]
    if {![llength $loop]} {
        error "no accumulator register of $tile matches $loop_registers"
    }
    set paths [find_timing_paths -from $loop -to $loop -path_delay max]
    if {![llength $paths]} {
        error "no path through the accumulate loop of $tile"
    }
    set path [lindex $paths 0]
    set start [$path startpoint]
    set end [$path endpoint]

    # The clock uncertainty is read back from the path report, the only place that shows it.
    utl::teeStringBegin
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {net} -digits 1
    set text [utl::teeStringEnd]
    set detail [open $::env(REPORT).loop a]
    puts $detail $text
    close $detail
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $text -> uncertainty]} {
        error "the path report of $tile shows no clock uncertainty"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $text -> reported]} {
        error "the path report of $tile shows no slack"
    }

    set clock [$path target_clk]
    set slack [sta::time_sta_ui [$path slack]]
    if {abs($reported - $slack) > 0.1} {
        error "the path report of $tile gives slack $reported, the path $slack"
    }
    set row [dict create \
        start [get_full_name $start] end [get_full_name $end] \
        arrival [format %.1f [sta::time_sta_ui [$path data_arrival_time]]] \
        required [format %.1f [sta::time_sta_ui [$path data_required_time]]] \
        slack [format %.1f $slack] registers [llength $loop] \
        check [$path check_role] group [$path path_group_name] path_delay [$path is_path_delay] \
        launch_clock [get_name [$path source_clk]] capture_clock [get_name $clock] \
        capture [format %.1f [sta::time_sta_ui [$path target_clk_time]]] \
        period [format %.1f [sta::time_sta_ui [$clock period]]] uncertainty [expr {-$uncertainty}]]
    puts $report [list loop $tile $row]
    puts "loop $tile slack [dict get $row slack]"

    set pins {}
    set nets {}
    foreach point [$path points] {
        set pin [$point pin]
        lappend pins [get_full_name $pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            lappend nets [get_full_name $net]
        }
    }
    puts $report [list pins $tile $pins]
    puts $report [list nets $tile [lsort -unique $nets]]
}
