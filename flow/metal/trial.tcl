# The patched logic mapped onto the spare cells of the routed 1.2 top, with its nets and
# timing on sign-off's parasitics; it saves nothing

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/metal/common.tcl
set block [ord::get_db_block]
read_signoff_parasitics
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
report_worst "release 1.2 top, $mode mode"
set report [open $::env(STAGE_DIR)/trial_$mode.rpt w]

# objects of the change
set objects [metal_objects $block]
for {set bit 0} {$bit < 8} {incr bit} {
    puts $report [format "count bit %d: %s, D net %s" $bit [[dict get $objects count_register,$bit] getName] \
        [[dict get $objects count_d,$bit] getName]]
}
puts $report "count gate: [[dict get $objects count_gate] getName], enable net [[dict get $objects count_enable] getName]"
puts $report "last beat: [[dict get $objects last_beat] getName]"
puts $report "clear pulse: [[dict get $objects clear_pulse] getName]"
set qualified [reset_qualified_clear $objects]
puts $report "clear pulse ANDed with the core reset: [expr {$qualified eq "" ? "no such net, a spare NOR2 makes it" : [$qualified getName]}]"
puts $report "configuration receiver armed: [[dict get $objects armed] getName], D net [[dict get $objects armed_d] getName]"

# mapping onto the spares
set endpoints {}
set mapping [metal_mapping $block $objects]
set clusters [dict create]
foreach entry $mapping {
    lassign $entry function inst inputs output loads
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    dict incr clusters $cluster
    lassign [inst_location $inst] x y
    puts $report [format "spare %-22s %-22s at (%.1f, %.1f) inputs %s -> %s%s" [$inst getName] $function \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inputs $output \
        [expr {[llength $loads] ? " loads [join [lmap load $loads {join $load /}]]" : ""}]]
    foreach load $loads {
        lappend endpoints [join $load /]
    }
}
puts $report "spare cells used [llength $mapping] in [dict size $clusters] clusters: [lsort -integer [dict keys $clusters]]"

# the change in memory, with each changed net's estimated wire as a load
set changed [metal_apply $block $mapping]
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
