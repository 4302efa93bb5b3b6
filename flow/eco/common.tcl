# Shared by the ECO steps

set eco_prefix eco_

# the top's routing and repair settings: layer adjustment, setup margin, hold margin
source $::env(LEVEL_DIR)/global_route.tcl

proc read_signoff_parasitics {} {
    read_spef -corner ss $::env(ECO_SPEF_SS)
    read_spef -corner ff $::env(ECO_SPEF_FF)
}

proc report_worst {label} {
    foreach corner {ss ff} {
        puts [format "%s, %s: setup %.1f tns %.1f hold %.1f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
}

proc combinational {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILLER)} [$master getName]]}]
}

proc write_eco_list {path items} {
    set file [open $path w]
    foreach item $items {
        puts $file $item
    }
    close $file
}

proc read_eco_list {path} {
    set file [open $path]
    set items [split [string trimright [read $file] "\n"] "\n"]
    close $file
    return [lsearch -all -inline -not $items {}]
}

# The released cells stay where they are: every placed cell that the ECO did not add is made
# FIRM while cells are legalized, and PLACED again after.
proc lock_released {block added} {
    set new [dict create]
    foreach name $added {
        dict set new $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_released {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
