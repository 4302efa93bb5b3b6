# Flat timing of dba_top with every tile instance, in one mode at one corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier dba_top

set ::SIGNOFF_MODE $::env(MODE)
if {$::env(PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# scan flops, whose scan inputs shift must time
set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]

# the top's parasitics, then the tile's once for each instance
read_spef $::env(TOP_SPEF)
set tiles {}
foreach cell [get_cells u_tile_*] {
    set name [get_full_name $cell]
    if {[regexp {^u_tile_[0-7]$} $name]} {
        lappend tiles $name
    }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
    error "found [llength $tiles] tile instances, not 8"
}
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# Only drivers without loads may lack parasitics, such as unused SRAM read bits and carry
# outputs. One with loads means that a SPEF missed its nets.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "unannotated driver $name is neither pin nor port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "driver $name has loads and no parasitics"
    }
    incr unloaded
}
puts "drivers without loads or parasitics: $unloaded"

# In shift every scan input must have a hold check, or the mode's figures leave chains out.
set report [open $::env(REPORT) w]
set label "$::env(MODE) $::env(CORNER)"
if {$::env(MODE) eq "shift"} {
    set untimed 0
    foreach pin [get_pins -of_objects $scan_cells -filter "lib_pin_name == SI"] {
        if {[get_property $pin slack_min] > 1e6} {
            incr untimed
        }
    }
    puts "scan inputs without a hold check: $untimed of [llength $scan_cells]"
    if {$untimed} {
        error "$untimed of [llength $scan_cells] scan inputs have no hold check in shift"
    }
}
foreach {check side} {setup max hold min} {
    set line [format "%s %s wns %.1f tns %.1f" $label $check [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
    puts $report $line
    puts $line
}

# worst path of each tile instance's accumulate loop, for the loop-slack report
if {[info exists ::env(LOOP)]} {
    source scripts/loop_slack.tcl
}
close $report

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT).paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT).paths
