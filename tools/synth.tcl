# Synthesis of one level with gatesyn, driven by tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries, macros last since the first sets the time unit
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)

# Registers keep their names and polarity for the equivalence and scan steps, and none
# is dropped or joined with an equal one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top -include rtl {*}$boxes {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# SLVT cells are priced up so that they stay under a quarter of the cells. Paths aim at
# 95% of the period, since the estimate otherwise spends all slack on small cells and
# placement then shows its error as 15 to 30 ps misses on the multipliers.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) aim $::env(SYNTH_AIM)]
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn cuts no path by a case constant through a mux, so the test bypass of the reset
# synchronizers would count as a path from the reset ports to the stream outputs. No timed
# mode uses it, since func holds test_mode low and shift holds both resets.
set_false_path -from [get_ports -quiet {rst_n ring_rst_n}] -to [all_outputs]

# clock gates instantiated in the RTL stay as written
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_checks -path_count 5 -digits 1
write_netlist $out/synth.v
