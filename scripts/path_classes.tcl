# Worst setup path of each class of a level at the slow corner, for the trial and closure records

source $::env(FLOW_DIR)/open.tcl

if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::clock_tree_built]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc cells_named {patterns} {
    get_cells -quiet -hierarchical $patterns
}

proc pins_of {patterns} {
    set pins {}
    foreach cell [cells_named $patterns] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            lappend pins $pin
        }
    }
    return $pins
}

proc macro_pins {masters direction} {
    set pins {}
    foreach cell [get_cells -quiet -hierarchical *] {
        if {[get_property $cell ref_name] in $masters} {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == $direction"]
        }
    }
    return $pins
}

# Each class is a name, then -from, -through and -to sets for find_timing_paths.
if {$::env(LEVEL) eq "dba_tile"} {
    set loop [cells_named {out_channel*.pixel*.u_lane.acc_value*}]
    set classes [list \
        "accumulate loop" [list -from $loop -to $loop] \
        "lane products" [list -to [pins_of {out_channel*.pixel*.u_lane.product* out_channel*.pixel*.u_lane.clear*}]] \
        "requantizer" [list -to [pins_of {u_requant.* out_channel*.scale* out_channel*.hold*}]] \
        "input ports" [list -from [all_inputs]] \
        "output ports" [list -to [all_outputs]] \
    ]
} else {
    set sync [cells_named {u_rst_sync_core.stage_2*}]
    set streams [get_ports {load_ready wgt_ready res_valid}]
    set tiles {dba_tile}
    set srams {fakeram_256x128 fakeram_256x64}
    set classes [list \
        "reset to stream ports" [list -from $sync -to $streams] \
        "load stream ports" [list -through [get_ports {load_*}]] \
        "weight stream ports" [list -through [get_ports {wgt_*}]] \
        "result stream ports" [list -through [get_ports {res_*}]] \
        "into the tiles" [list -to [macro_pins $tiles input]] \
        "out of the tiles" [list -from [macro_pins $tiles output]] \
        "into the SRAMs" [list -to [macro_pins $srams input]] \
        "out of the SRAMs" [list -from [macro_pins $srams output]] \
        "feeder and shift" [list -to [pins_of {u_feeder.*}]] \
        "weight broadcast" [list -to [pins_of {u_wbcast.*}]] \
        "sequencer and collector" [list -to [pins_of {u_seq.* u_collect.*}]] \
        "ring to core" [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
        "core to ring" [list -from [get_clocks clk] -to [get_clocks ring_clk]] \
        "ring node" [list -from [get_clocks ring_clk] -to [get_clocks ring_clk]] \
    ]
}

set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL), stage $::env(STAGE_NAME), worst setup slack at SS by class (ps)"
puts $report [format "%-24s %8s  %s" class slack "start -> end"]
foreach {name options} $classes {
    set empty 0
    foreach option {-from -through -to} {
        set index [lsearch -exact $options $option]
        if {$index >= 0 && ![llength [lindex $options [expr {$index + 1}]]]} {
            set empty 1
        }
    }
    if {$empty} {
        error "class $name matches nothing"
    }
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "class $name has no timed path"
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path pin]]
    puts $report [format "%-24s %8.1f  %s -> %s" $name $slack $start $end]
}
puts $report [format "%-24s %8.1f" "level worst" [sta::worst_slack -max]]
close $report
