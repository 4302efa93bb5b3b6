# The patched configuration receiver mapped onto the spare cells of the routed 2.1 top, with
# its nets and timing on sign-off's parasitics; it saves nothing

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/grade/metal/common.tcl
set block [ord::get_db_block]
read_signoff_parasitics
set mode $::env(SIGNOFF_MODE)
report_worst "release 2.1 top, $mode mode"
set report [open $::env(STAGE_DIR)/trial_$mode.rpt w]

# objects of the change
set objects [command_objects $block]
foreach name {acknowledge request restart clear} {
    set inst [dict get $objects $name]
    lassign [inst_location $inst] x y
    puts $report [format "%-12s %s at (%.1f, %.1f)" $name [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name {acknowledge_next restart_next clear_next} {
    puts $report [format "%-17s net %s" $name [[dict get $objects $name] getName]]
}
puts $report "request copies: [lmap copy [dict get $objects request_copies] {list [[lindex $copy 0] getName] [lindex $copy 1]}]"

# mapping onto the spares
set mapping [command_mapping $block $objects]
set endpoints {}
foreach entry $mapping {
    lassign $entry function inst inputs pin output loads
    lassign [inst_location $inst] x y
    puts $report [format "spare %-18s %-30s at (%.1f, %.1f) inputs %s -> %s %s%s" [$inst getName] $function \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inputs $pin $output \
        [expr {[llength $loads] ? " loads [join [lmap load $loads {join $load /}]]" : ""}]]
    foreach load $loads {
        lappend endpoints [join $load /]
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
