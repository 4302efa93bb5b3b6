# dba_top constraints of the 1.2 GHz grade, times in ps and loads in fF

# mode, func or shift
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
} else {
    create_clock -name clk -period 833 [get_ports clk]
    create_clock -name ring_clk -period 4000 [get_ports ring_clk]
    set_clock_uncertainty -setup 25 [get_clocks clk]
    set_clock_uncertainty -setup 100 [get_clocks ring_clk]
}
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

if {$mode eq "shift"} {
    # The tester holds the scan enable high through a whole load and unload.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode stays high through shift, as the tester sets it before the first load.
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds both resets released while it shifts, and test_mode passes them
    # straight to the registers, so they would otherwise be timed as data.
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
} else {
    # The SoC ties test_mode low outside test. Left free, the reset bypass would time the raw
    # reset to every register as a data path.
    set_case_analysis 0 [get_ports test_mode]
    if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
        # Outside shift the tester holds the scan enable low. The layout flow reads this file
        # without a mode and leaves it free, so that it repairs the shift paths as well.
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # The scan enable changes only in shift, which times it at 10 ns. Without this the
        # layout flow would buffer it to every scan flop at speed.
        set_false_path -setup -from [get_ports scan_en]
    }
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set load_in [get_ports {load_valid load_data[*] load_last}]
set load_out [get_ports load_ready]
set weight_in [get_ports {wgt_valid wgt_data[*] wgt_last}]
set weight_out [get_ports wgt_ready]
set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*] res_last}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set core_reset [get_ports rst_n]
set core_control [get_ports {scan_en test_mode scan_in[*]}]
set core_control [lsearch -all -inline -not -exact $core_control [get_ports {scan_in[16]}]]
set core_scan_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[16]}]]
set ring_reset [get_ports ring_rst_n]
set ring_control [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]

if {$mode eq "shift"} {
    set half 5000
    set core_inputs [concat $load_in $weight_in $result_in $core_control $core_reset]
    set core_outputs [concat $load_out $weight_out $result_out $core_scan_out]
    set_input_delay {*}$core -max $half $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max $half $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs
    set_input_delay {*}$ring -max $half [concat $ring_in $ring_control $ring_reset]
    set_input_delay {*}$ring -min 0 [concat $ring_in $ring_control $ring_reset]
    set_output_delay {*}$ring -max $half [concat $ring_out $ring_scan_out]
    set_output_delay {*}$ring -min 0 [concat $ring_out $ring_scan_out]
} else {
    # tile load stream, west edge
    set_input_delay {*}$core -max 355 $load_in
    set_input_delay {*}$core -min 0 $load_in
    set_output_delay {*}$core -max 355 $load_out
    set_output_delay {*}$core -min 0 $load_out

    # weight stream, north edge
    set_input_delay {*}$core -max 480 $weight_in
    set_input_delay {*}$core -min 0 $weight_in
    set_output_delay {*}$core -max 480 $weight_out
    set_output_delay {*}$core -min 0 $weight_out

    # result stream, east edge
    set_input_delay {*}$core -max 400 $result_in
    set_input_delay {*}$core -min 0 $result_in
    set_output_delay {*}$core -max 400 $result_out
    set_output_delay {*}$core -min 0 $result_out

    # register ring, south edge
    set_input_delay {*}$ring -max 2000 $ring_in
    set_input_delay {*}$ring -min 0 $ring_in
    set_output_delay {*}$ring -max 2000 $ring_out
    set_output_delay {*}$ring -min 0 $ring_out

    # reset, test and scan ports, half a period of their clock
    set_input_delay {*}$core -max 416.5 $core_control
    set_input_delay {*}$core -min 0 $core_control
    set_output_delay {*}$core -max 416.5 $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
    set_input_delay {*}$ring -max 2000 $ring_control
    set_input_delay {*}$ring -min 0 $ring_control

    # The resets are asynchronous and bounded by set_max_delay -ignore_clock_latency below.
    # Their port delays count from the clock edge itself: from the tree's mean arrival, the
    # latency would stay in the bound and cost the reset half the period.
    set_input_delay -clock clk -max 416.5 $core_reset
    set_input_delay -clock clk -min 0 $core_reset
    set_input_delay -clock ring_clk -max 2000 $ring_reset
    set_input_delay -clock ring_clk -min 0 $ring_reset
    set_output_delay {*}$ring -max 2000 $ring_scan_out
    set_output_delay {*}$ring -min 0 $ring_scan_out

    if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
        # Flat timing counts the port budgets from the mean arrival over the tiles' registers
        # as well, about 30 ps ahead of the top's own at FF (run r33). The layout flow alone
        # repairs hold at the stream inputs against data 20 ps earlier.
        set_input_delay {*}$core -min -20 [concat $load_in $weight_in $result_in]
    }
}

# ring crossing
# The ring node passes registers to the core by request and acknowledge, with the data held
# until the acknowledge returns. We bound the status path back to one core period, well
# inside the two synchronizer stages that the request waits at its end.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Request, acknowledge and held data from the ring node, bounded to one core period so that
# the data settles before the synchronized request is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held data and the synchronizers make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The held data and the synchronizers make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# In shift both resets are held released by case analysis, so these bounds apply in func.
if {$mode eq "func"} {
    # rst_n is asynchronous and enters a two-flop synchronizer, which times both its
    # assertion and its release. One core period keeps the wire from the south edge short.
    set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
    # ring_rst_n enters the ring node's two-flop synchronizer, bounded to one ring period.
    set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
    # An asynchronous reset input has no hold relation to either clock.
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
# Their 50 ps setup and hold checks come from that view too, and what a fast or slow view
# would give is not known, so the checks take 20% more.
set_timing_derate -early -cell_check 1.20 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_check 1.20 [get_lib_cells */fakeram_*]
