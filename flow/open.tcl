# Views of the platform and the level, then the previous stage's database

source $::env(LAYOUT_HOOKS)
source $::env(LEVEL_DIR)/layers.tcl
if {[info exists ::env(STAGE_IN)] && [file exists $::env(LEVEL_DIR)/$::env(STAGE).tcl]} {
    source $::env(LEVEL_DIR)/$::env(STAGE).tcl
}
# A speed grade's settings go over the release's, stage by stage.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
# From the clock tree on, repair sees the slow and the fast corner together. Other stages
# take the slow corner unless they name another.
set stage_corners [expr {$::env(STAGE) in {cts global_route detail_route eco} ? {ss ff} : {}}]
if {[llength $stage_corners]} {
    define_corners {*}$stage_corners
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS_FAST)] {
        read_liberty -corner ff $lib
    }
} else {
    set corner_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
    set macro_libs [expr {[info exists ::env(CORNER_MACRO_LIBS)] ? $::env(CORNER_MACRO_LIBS) : $::env(MACRO_LIBS)}]
    foreach lib [concat $corner_libs $macro_libs] {
        read_liberty $lib
    }
}

set_dont_use $::env(DONT_USE_CELLS)

# Behind the tree the clocks are propagated, and the SDC's port budgets count from the
# tree's mean arrival.
set tree_stages {global_route detail_route eco final timing_routed abstract}
if {$::env(STAGE) in $tree_stages} {
    set ::clock_tree_built 1
}
if {[info exists ::env(STAGE_IN)] && ![info exists ::env(NO_SDC)]} {
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    source $::env(RC_SCRIPT)
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
