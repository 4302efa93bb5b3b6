# dba_tile constraints of the 1.2 GHz grade, times in ps and loads in fF

# mode, func or shift
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 833 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {$mode eq "shift"} {
    # The tester holds the scan enable high through a whole load and unload.
    set_case_analysis 1 [get_ports scan_en]
} elseif {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    # Outside shift the tester holds the scan enable low. The layout flow reads this file
    # without a mode and leaves it free, so that it repairs the shift paths as well.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The scan enable changes only in shift, which times it at 10 ns. Without this the
    # layout flow would buffer it to every scan flop at speed.
    set_false_path -setup -from [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets come from the top floorplan. Operands, weights and residuals are launched by
# registers in the channel beside the tile: clock to QN of about 60 ps at SS, a short wire
# and a buffer, and 50 ps for skew between the top's tree and ours give 150 ps.
set beside [get_ports {op_valid op_first op_last op_data[*] wt_data[*] rsd_valid rsd_data[*] scan_in[*]}]
# The requantizer settings come from the sequencer in the strip between the memory rows,
# up to about 200 um away through repeaters.
set settings [get_ports {cfg_scale[*] cfg_shift[*] cfg_relu cfg_rsd_en}]
# The reset leaves the top's synchronizer at the south edge and is buffered to all tiles.
set reset [get_ports rst_n]
# The scan enable has half a period at the top's port, then about 200 ps of the top's buffer
# tree to 5,500 registers and eight tiles.
set enable [get_ports scan_en]
# Results go to the collector registers in the strip, up to about 200 um away.
set results [get_ports {out_valid out_data[*]}]
# Scan outputs run to the top's scan output ports on the south edge, which keep half a period
# outside.
set chain_out [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 5000 [concat $beside $settings $reset $enable]
    set_input_delay {*}$outside -min 0 [concat $beside $settings $reset $enable]
    set_output_delay {*}$outside -max 5000 [concat $results $chain_out]
    set_output_delay {*}$outside -min 0 [concat $results $chain_out]
} else {
    set_input_delay {*}$outside -max 150 $beside
    set_input_delay {*}$outside -max 300 $settings
    set_input_delay {*}$outside -max 350 $reset
    set_input_delay {*}$outside -max 620 $enable
    set_input_delay {*}$outside -min 0 [concat $beside $settings $reset $enable]
    set_output_delay {*}$outside -max 300 $results
    set_output_delay {*}$outside -max 575 $chain_out
    set_output_delay {*}$outside -min 0 [concat $results $chain_out]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
