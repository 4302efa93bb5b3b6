# The fixes mapped onto the spare cells of the routed top, with their nets and timing on
# sign-off's parasitics; it saves nothing

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/fix/common.tcl
set block [ord::get_db_block]
read_signoff_parasitics
set mode $::env(SIGNOFF_MODE)
report_worst "released top, $mode mode"
set report [open $::env(STAGE_DIR)/trial_$mode.rpt w]

# objects of the fixes
set objects [fix_objects $block]
foreach name {running parser_reset request_stage} {
    set inst [dict get $objects $name]
    lassign [inst_location $inst] x y
    puts $report [format "%-14s %s at (%.1f, %.1f) clock %s" $name [$inst getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [lindex [clock_group $inst] 0]]
}
puts $report "running flag readers: [dict get $objects running_readers]"
puts $report "request net: [[dict get $objects request_net] getName]"

# mapping onto the spares
set mapping [all_fixes $block]
set endpoints {}
foreach entry $mapping {
    lassign $entry function inst inputs pin output loads
    lassign [inst_location $inst] x y
    puts $report [format "spare %-18s %-30s at (%.1f, %.1f) inputs %s -> %s %s%s" [$inst getName] $function \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inputs $pin $output \
        [expr {[llength $loads] ? " loads [join [lmap load $loads {join $load /}]]" : ""}]]
    if {[string match *flop* [$inst getName]]} {
        puts $report "  clock of [$inst getName]: [clock_group $inst]"
    }
    # The synchronizer's first stage has a setup bound and no hold check, since it crosses from
    # ring_clk, so the endpoint list holds the clk registers alone.
    foreach load $loads {
        if {$function ne "request cut by ring reset"} {
            lappend endpoints {*}[register_endpoints $block $load]
        }
    }
}
puts $report "spare cells used [llength $mapping]"

# the change in memory, with each changed net's estimated wire as a load
set changed [command_apply $block $mapping]
set wire_capacitance 0.173
foreach name $changed {
    set net [$block findNet $name]
    set length [net_length $net]
    puts $report [format "net %-40s pins %3d estimated length %7.1f um" $name [llength [$net getITerms]] $length]
    if {[llength [$net getITerms]] > 1} {
        set_load [expr {$length * $wire_capacitance}] [get_nets $name]
    }
}
puts $report "nets changed [llength $changed]"

# timing of the changed paths
report_endpoints $report $mode [lsort -unique $endpoints]
report_worst "after the change, $mode mode"
foreach corner {ss ff} {
    puts $report [format "worst after the change, %s: setup %.1f hold %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $report
