# Picture of a level, drawn by OpenROAD's viewer from a stage's DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Layers left out: by default the power grid and the lower metals, which hide the cells
set hidden {M1 M2 M5 M6 M7 M8 M9 V1 V2 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
    set hidden $::env(PICTURE_HIDE)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
