# Timing of the metal-only top on its extracted wires, in the mode that SIGNOFF_MODE names

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/metal/common.tcl
extract_for_timing $::env(RCX_RULES)
set mode $::env(SIGNOFF_MODE)
report_worst "metal-only top, $mode mode"

set report [open $::env(STAGE_DIR)/metal_timing_$mode.rpt w]
foreach corner {ss ff} {
    puts $report [format "%s %s: setup %.1f hold %.1f" $mode $corner [sta::worst_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_endpoints $report $mode [read_eco_list $::env(STAGE_DIR)/metal_endpoints.txt]
sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
}
puts $report [expr {[string trim $text] eq "" ? "$mode: no slew or capacitance violators" : $text}]
close $report
