# Smaller drives and higher threshold voltages on data-path cells with setup slack well
# beyond the top's worst; clock cells, hold buffers, port buffers and every cell on a path
# through a tile pin stay as they are

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/recover/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

extract_for_timing $::env(RCX_RULES)
report_worst "after the hold buffers"
set released_setup [lindex [read_eco_list $::env(STAGE_DIR)/recover_released_setup.txt] 0]
# Port paths are left alone too: their budgets count from the mean clock arrival, which flat
# timing takes over the tiles' registers as well, and a trial read wgt_ready 10 ps worse flat
# than the top alone after this step.
set on_tile_paths [tile_path_cells $block 1]

# A cell is tried where its paths have 60 ps over the released top's worst setup slack, and a
# change stands where 30 ps stay, so that sign-off's wires and the repair to come have room.
set try_above [expr {$released_setup + 60.0}]
set keep_above [expr {$released_setup + 30.0}]

# A change also keeps the cell's output slew under 60 ps. Without that bound a trial left
# design repair 1,170 more nets to buffer than it had before the sizes, most of the cells
# that the step had saved.
set slew_bound 60.0
puts "recover size: cells tried above $try_above ps, changes kept above $keep_above ps"

set vt_rank {SL 0 L 1 R 2}
proc master_parts {name} {
    if {[regexp {^(.+?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base size fast vt]} {
        return [list $base [string map {p .} $size] $fast $vt]
    }
    return ""
}

# Library cells by function, for the alternatives of each
set family [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set parts [master_parts $name]
        if {$parts eq "" || [string match *xp* $name] || [string match *x1p* $name]} {
            continue
        }
        dict lappend family [lindex $parts 0] $master
    }
}

# Alternatives of a master: no wider, no stronger, no lower threshold, the most saving first
# (smallest drive, then highest threshold)
proc alternatives {master} {
    global family vt_rank
    lassign [master_parts [$master getName]] base size fast vt
    set options {}
    foreach other [dict get $family $base] {
        if {$other eq $master} {
            continue
        }
        lassign [master_parts [$other getName]] - other_size other_fast other_vt
        if {[$other getWidth] > [$master getWidth] || $other_size > $size
            || [dict get $vt_rank $other_vt] < [dict get $vt_rank $vt]} {
            continue
        }
        lappend options [list $other $other_size [expr {-[dict get $vt_rank $other_vt]}]]
    }
    return [lmap option [lsort -real -index 1 [lsort -integer -index 2 $options]] {lindex $option 0}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return ""
}

# A smaller drive moves the cell's pins, so its input nets are routed again. That is left to
# nets whose drivers have the same slack in hand: routed again, a critical net came back
# longer in a trial and cost its path 5 ps.
proc quiet_inputs {inst} {
    global keep_above
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [pin_slack [[$driver getInst] getName]/[[$driver getMTerm] getName] max] < $keep_above} {
            return 0
        }
    }
    return 1
}

set candidates {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class ni {synthesized design setup} || ![combinational $inst] || [$inst isDoNotTouch]
        || [string match ICG* [[$inst getMaster] getName]] || [dict exists $on_tile_paths [$inst getName]]} {
        continue
    }
    if {[master_parts [[$inst getMaster] getName]] eq ""} {
        continue
    }
    set pin [output_pin $inst]
    if {$pin eq ""} {
        continue
    }
    set slack [pin_slack $pin max]
    if {$slack >= $try_above} {
        lappend candidates [list $inst $pin $slack]
    }
}
puts "recover size: [llength $candidates] data-path cells with slack above $try_above ps"

# Cells with the most slack first; each change is timed at once and taken back if the paths
# through the cell fall under the bar.
set resized {}
set rerouted {}
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate inst pin
    set original [$inst getMaster]
    set location [$inst getLocation]
    set quiet_inputs [quiet_inputs $inst]
    foreach master [alternatives $original] {
        if {!$quiet_inputs && [lindex [master_parts [$master getName]] 1] != [lindex [master_parts [$original getName]] 1]} {
            continue
        }
        $inst swapMaster $master
        if {[pin_slack $pin max] >= $keep_above && [get_property [get_pins $pin] slew_max] <= $slew_bound} {
            break
        }
        $inst swapMaster $original
    }
    # A new master keeps the cell's origin, which in a flipped row is its right edge: the
    # lower-left corner goes back to where it was, so that the cell keeps its place.
    $inst setLocation {*}$location
    if {[$inst getMaster] ne $original} {
        lappend resized [list [$inst getName] [$original getName] [[$inst getMaster] getName]]
        lassign [master_parts [$original getName]] base size
        if {[lindex [master_parts [[$inst getMaster] getName]] 1] != $size} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend rerouted [[$iterm getNet] getName]
                }
            }
        }
    }
}
puts "recover size: [llength $resized] cells changed, [llength [lsort -unique $rerouted]] nets to route again"
report_worst "after the sizes, before routing"

# Smaller cells keep their place, and their pins move: their nets are routed again.
check_placement -verbose
set rerouted [route_again $block $rerouted recover_size]
extract_for_timing $::env(RCX_RULES)
report_worst "after the sizes"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_eco_list $::env(STAGE_DIR)/recover_resized.txt $resized
write_eco_list $::env(STAGE_DIR)/recover_rerouted_size.txt $rerouted
save_stage recover_size
