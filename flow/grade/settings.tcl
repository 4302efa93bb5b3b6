# Settings of the 1.2 GHz grade, by level and stage, over those of release 1.x

switch -- $::env(LEVEL),$::env(STAGE) {
    dba_tile,floorplan {
        set die_size {68.526 49.140}
    }
    dba_top,floorplan {
        set die_size {303.156 216.540}
        set pin_file flow/grade/top_pins.txt
    }
}
