# Settings of the 1.2 GHz grade, by level and stage, over those of release 1.x

switch -- $::env(LEVEL),$::env(STAGE) {
    dba_tile,floorplan {
        set die_size {68.526 49.140}
    }
    dba_top,floorplan {
        set die_size {303.156 216.540}
        set pin_file flow/grade/top_pins.txt
    }
    dba_top,cts {
        # The core reset's second stage drives the three stream readies through the bypass and
        # a trunk across the die, so it is clocked two tree levels early (run r33).
        set early_clock_registers {u_rst_sync_core.stage_2*}
        set early_clock_levels 2
    }
}
