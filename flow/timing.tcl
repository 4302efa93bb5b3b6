# Placed timing at the slow corner, with ideal clocks

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
set report $::env(STAGE_DIR)/timing.rpt
set file [open $report w]
puts $file "level $::env(LEVEL)"
puts $file "wns [format %.1f [sta::worst_slack -max]]"
puts $file "tns [format %.1f [sta::total_negative_slack -max]]"
puts $file "hold_wns [format %.1f [sta::worst_slack -min]]"
close $file

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {[info exists loop_registers]} {
    set loop [get_cells -quiet -hierarchical $loop_registers]
    if {![llength $loop]} {
        error "no accumulator register matches $loop_registers"
    }
    report_checks -path_delay max -from $loop -to $loop -digits 1 > $::env(STAGE_DIR)/loop.rpt
    set paths [find_timing_paths -from $loop -to $loop -path_delay max]
    if {![llength $paths]} {
        error "no path through the accumulate loop"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts "accumulate loop slack [format %.1f $slack] ps over [llength $loop] registers"
    set file [open $report a]
    puts $file "loop_slack [format %.1f $slack]"
    close $file
}
