# Worst paths of a routed level at one corner on given parasitics, for the run records

set ::env(NO_SDC) 1
source $::env(FLOW_DIR)/open.tcl
read_def $::env(DEF)

# A sign-off run's written SDC is in ns and fF, where the flow's own are in ps.
if {[info exists ::env(SDC_UNITS)] && $::env(SDC_UNITS) ne ""} {
    lassign $::env(SDC_UNITS) time capacitance
    set_cmd_units -time $time -capacitance $capacitance
}
read_sdc $::env(SDC)
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set delay $::env(PATH_DELAY)
if {$delay ni {max min}} {
    error "PATH_DELAY must be max or min, not $delay"
}
set options [list -path_delay $delay -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack]
if {[info exists ::env(PATH_TO)] && $::env(PATH_TO) ne ""} {
    set ends [get_pins -quiet $::env(PATH_TO)]
    if {![llength $ends]} {
        error "PATH_TO $::env(PATH_TO) matches no pin"
    }
    lappend options -to $ends
}

report_checks {*}$options -format full_clock_expanded -fields {input_pin fanout} -digits 1 > $::env(REPORT)
