# Views of the platform and the level, then the previous stage's database

source $::env(LEVEL_DIR)/layers.tcl
if {[info exists ::env(STAGE_IN)] && [file exists $::env(LEVEL_DIR)/$::env(STAGE).tcl]} {
    source $::env(LEVEL_DIR)/$::env(STAGE).tcl
}

if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
# The slow corner unless a stage names another
set corner_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}

set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(STAGE_IN)] && ![info exists ::env(NO_SDC)]} {
    read_sdc $::env(SDC)
    source $::env(RC_SCRIPT)
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
