# Picture of a placed level, drawn by OpenROAD's viewer from the stage's DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells and macros, without the power grid
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
