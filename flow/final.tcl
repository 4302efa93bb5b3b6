# Filler cells, supply connections and checks on the routed level

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# Plain fillers only: decaps added after routing can break spacing to the wires.
set_dont_use {}
filler_placement $filler_cells
global_connect
check_placement -verbose

set faults [check_wiring]
if {$faults} {
    error "$faults wiring faults after routing"
}

save_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(STAGE_DIR)/final.v

# timing on extracted wires at the slow corner
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set report [open $::env(STAGE_DIR)/final_timing.rpt w]
puts $report "setup [format %.1f [sta::worst_slack -max]]"
puts $report "tns [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold [format %.1f [sta::worst_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $::env(STAGE_DIR)/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_DIR)/final_timing.rpt
