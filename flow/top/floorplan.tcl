# dba_top floorplan

set core_margin 2.16
set spine 8.0
set west_channel 34.0
set east_channel 8.0
set macro_halo 1.08
set tap_distance 25

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/plan.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
    expr {round($microns * $::dbu)}
}

# macros by query
set tiles {}
set banks [dict create]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {$name eq "dba_tile"} {
        regexp {u_tile_([0-9])} [$inst getName] -> index
        dict set tiles $index $inst
    } elseif {[string match fakeram_* $name]} {
        regexp {u_(fbank_[pq][0-3]|wbank_[01]|obank)} [$inst getName] -> bank
        dict set banks $bank $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* $name]} {
            incr flops
        }
    }
}
if {[dict size $tiles] != 8 || [dict size $banks] != 11} {
    error "found [dict size $tiles] tiles and [dict size $banks] SRAMs, not 8 and 11"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width [expr {[[[dict get $banks fbank_p0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[dict get $banks fbank_p0] getMaster] getHeight] / double($dbu)}]
set obank_height [expr {[[[dict get $banks obank] getMaster] getHeight] / double($dbu)}]

# The outline holds the own cells with scan flops and the SRAMs at the top's utilization,
# plus the tiles and the keep-out, on a 1.4:1 die.
set site_width 0.054
set row_height 0.27
set logic_area [expr {$cell_area + $flops * 5 * $site_width * $row_height}]
set core_area [expr {8 * $tile_width * $tile_height + $keepout_size ** 2 + ($logic_area + $sram_area) / $top_utilization}]
set margin [expr {2 * $core_margin}]
set die_height [expr {($margin * ($die_aspect + 1) + sqrt(($margin * ($die_aspect + 1)) ** 2 - 4 * $die_aspect * ($margin ** 2 - $core_area))) / (2 * $die_aspect)}]
# The strip between the memory rows must hold the observation bank upright: turned, its
# pins lie in one row along an edge, and the router can't reach them.
set strip_core [expr {2 * $sram_height + $obank_height + 2 * $macro_halo}]
if {$die_height - $margin < $strip_core} {
    set die_height [expr {$strip_core + $margin}]
}
set rows [expr {2 * int(ceil(($die_height - $margin) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + $margin}]
set sites [expr {int(round(($die_aspect * $die_height - $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + $margin}]
# A speed grade keeps the die of release 1.x, whatever its cell area.
if {[info exists die_size]} {
    lassign $die_size die_width die_height
    set core_width [expr {$die_width - $margin}]
    set core_height [expr {$die_height - $margin}]
}
puts [format "top logic %.1f um2 with scan, SRAMs %.1f um2, tile %.3f x %.3f um" $logic_area $sram_area $tile_width $tile_height]
puts [format "top die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]

# Tiles 0 to 3 stand west from north to south with pins east, and tiles 4 to 7 mirror them east.
set channel [expr {($core_height - 4 * $tile_height) / 3}]
set channel [expr {floor($channel / $row_height) * $row_height}]
puts [format "channels between tiles %.2f um" $channel]
if {$channel > 12.0} {
    error [format "channels between tiles of %.1f um exceed 12 um" $channel]
}
set east_left [expr {floor(($core_right - $tile_width) / $site_width) * $site_width}]
for {set index 0} {$index < 4} {incr index} {
    set y [expr {$core_top - ($index + 1) * $tile_height - $index * $channel}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
    place_macro -macro_name [[dict get $tiles $index] getName] -location [list $core_left $y] -orientation R0
    place_macro -macro_name [[dict get $tiles [expr {$index + 4}]] getName] -location [list $east_left $y] -orientation MY
}

# The banks of a pair face each other across their spine, so P is mirrored and Q is not.
# The weight bank faces west into the gap where its write registers sit.
set pair_width [expr {2 * $sram_width + $spine}]
set memory_left [expr {$core_left + $tile_width + $west_channel}]
set free [expr {$east_left - $east_channel - $memory_left - 2 * $pair_width - $sram_width}]
set gap [expr {floor($free / 2 / $site_width) * $site_width}]
if {$gap < 4.0} {
    error [format "gaps of %.1f um between the pairs are too narrow" $gap]
}
puts [format "memory column from x %.2f, spines %.1f um, gaps %.2f um" $memory_left $spine $gap]
foreach {row y} [list N [expr {$core_top - $sram_height}] S $core_bottom] {
    set first [expr {$row eq "N" ? 0 : 2}]
    set x $memory_left
    foreach pair [list $first [expr {$first + 1}]] {
        place_macro -macro_name [[dict get $banks fbank_p$pair] getName] -location [list $x $y] -orientation MY
        place_macro -macro_name [[dict get $banks fbank_q$pair] getName] -location [list [expr {$x + $sram_width + $spine}] $y] -orientation R0
        set x [expr {$x + $pair_width + $gap}]
    }
    place_macro -macro_name [[dict get $banks wbank_[expr {$first / 2}]] getName] -location [list $x $y] -orientation R0
}
# The observation bank stands upright in the strip between the rows, pins west.
set strip_bottom [expr {$core_bottom + $sram_height}]
set strip_height [expr {$core_height - 2 * $sram_height}]
set memory_right [expr {$memory_left + 2 * $pair_width + 2 * $gap + $sram_width}]
set obank_x [expr {floor(($memory_left + $memory_right - $sram_width) / 2 / $site_width) * $site_width}]
set obank_y [expr {$strip_bottom + floor(($strip_height - $obank_height) / 2 / $row_height) * $row_height}]
place_macro -macro_name [[dict get $banks obank] getName] -location [list $obank_x $obank_y] -orientation R0

# The keep-out for the SoC's monitor sits in the west channel at the boundary of tiles 0
# and 1, with no cells and no wires below M5.
set keepout_left [expr {$core_left + $tile_width + ($west_channel - $keepout_size) / 2}]
set boundary [expr {$core_top - $tile_height - $channel / 2}]
set keepout_bottom [expr {$boundary - $keepout_size / 2}]
set keepout [list [dbu $keepout_left] [dbu $keepout_bottom] [dbu [expr {$keepout_left + $keepout_size}]] [dbu [expr {$keepout_bottom + $keepout_size}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# rows, cut round the macros by the taps and round the keep-out here
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout 1] || [$box yMin] >= [lindex $keepout 3]} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set step [$site getWidth]
    set x0 [lindex $origin 0]
    set y0 [lindex $origin 1]
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {([lindex $keepout 0] - $x0) / $step}]
    set right_start [expr {$x0 + int(ceil(double([lindex $keepout 2] - $x0) / $step)) * $step}]
    set right_sites [expr {($x1 - $right_start) / $step}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $y0 $orient HORIZONTAL $right_sites $step
    }
}
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# The grid has rails on M1 and M2, straps on M5 to M7 between macros, and an M8 and M9 mesh
# over everything. The SRAMs' M4 rails and the tiles' M5 pins join through macro grids.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.952 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -macro -name memory -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

define_pdn_grid -macro -name tiles -cells dba_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen
global_connect

# A speed grade takes every signal pin from the released LEF's place, since the SoC routes
# to it, and does not run the pin placer.
if {[info exists pin_file]} {
    set tech [$db getTech]
    set file [open $pin_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$pin_file places $name, which is not a port"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $pin setPlacementStatus PLACED
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "$pin_file has no pin for [$bterm getName]"
        }
    }
} else {
    # Load pins go west, results east, weights north, and the ring, clocks, resets and test
    # south. West and east pins sit on M6 and the others on M7, above the macros' blockages.
    set channel_span [format "%.3f-%.3f" [expr {$core_left + $tile_width}] $east_left]
    foreach {pattern region} [list load_* left:* res_* right:* wgt_* top:$channel_span] {
        set_io_pin_constraint -pin_names [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}] -region $region
    }
    set south {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![regexp {^(load|res|wgt)_} [$bterm getName]]} {
            lappend south [$bterm getName]
        }
    }
    set_io_pin_constraint -pin_names $south -region bottom:$channel_span
    place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks
}

save_stage floorplan
