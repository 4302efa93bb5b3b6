# laypnr commands that OpenROAD lacks, behind procs that the layout scripts call

# Setup repair may spend this much cell area for each unit of period that it gains.
proc set_repair_area_price {ratio} {
    set_opt_config -area_per_period $ratio
}

# Hold repair that adds no delay at ends which already meet the margin. Without
# -hold_missed_only laypnr pads every end it passes up to a reserve of its own.
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
