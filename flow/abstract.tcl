# Abstract and timing views of a routed level

# One corner a session, since a model written with several corners loaded takes the slow
# corner's clock to output.

set ::env(NO_SDC) 1
source $::env(FLOW_DIR)/open.tcl
set level $::env(LEVEL)
set views $::env(VIEWS_DIR)

# The port drivers are the parent's own cells, which would be counted twice into every arc.
set source [open $::env(SDC)]
set text [read $source]
close $source
set views_sdc $views/views.sdc
set copy [open $views_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
if {$::env(CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$::env(CORNER) $views/${level}_$::env(CORNER).lib
