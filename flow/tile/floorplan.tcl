# dba_tile floorplan

set utilization 0.58
set core_margin 1.08
# pins face the memory column
set pin_edge right
set pin_layer M4
set tap_distance 25

source $::env(FLOW_DIR)/open.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set block [ord::get_db_block]

# cell area once every flop is a scan flop
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
set site_width 0.054
set row_height 0.27
set scan_area [expr {$flops * ($site_width * 5) * $row_height}]
set core_area [expr {($cell_area + $scan_area) / $utilization}]
puts "tile cells [llength [$block getInsts]], flops $flops, area [format %.1f $cell_area] um2, with scan [format %.1f [expr {$cell_area + $scan_area}]] um2"

# The tile is as tall as a quarter of the top's core, less the channels between tiles, so
# that the two tile columns fill the die plan at the top's utilization.
source $::env(FLOW_DIR)/plan.tcl
set tile_height 50.0
for {set step 0} {$step < 20} {incr step} {
    set tile_width [expr {$core_area / ($tile_height - 2 * $core_margin) + 2 * $core_margin}]
    set top_core [expr {8 * $tile_width * $tile_height + $keepout_size ** 2 + ($top_logic_area + $sram_area) / $top_utilization}]
    set die_height [expr {sqrt($top_core / $die_aspect) + 2 * $die_margin}]
    set tile_height [expr {($die_height - 2 * $die_margin - 3 * $tile_channel) / 4}]
}
set rows [expr {2 * int(($tile_height - 2 * $core_margin) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
# A speed grade keeps the die of release 1.x, whatever its cell area.
if {[info exists die_size]} {
    lassign $die_size die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
}
puts "tile core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
global_connect

# Every signal pin is on the edge that faces the memory column, where the operand and
# result registers of the top sit.
set signal_ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$term getName]
    }
}
set_io_pin_constraint -pin_names $signal_ports -region $pin_edge:*
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
