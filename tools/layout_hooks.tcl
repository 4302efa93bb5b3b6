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

# Setup and hold repair of a routed level on extracted wires: laypnr repairs, routes the
# changed nets, extracts again and takes back rounds that lose. Cells are sized and buffered
# where they stand, since an ECO may move no released cell.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_cell_moves -skip_placing_again} \
        -hold_args {-hold_missed_only -skip_cell_moves -skip_placing_again}
}

# Extraction for the timer in the same session; -for_timing is laypnr's own option, which
# hands the parasitics to the timer without a SPEF file.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
