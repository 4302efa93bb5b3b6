# Die plan common to both levels, in um

set top_utilization 0.52
set die_aspect 1.4
set die_margin 2.16
set tile_channel 4.0
set keepout_size 30.0
set sram_area [expr {10 * 16.72 * 84.0 + 16.72 * 42.0}]

# The top's own cells with scan flops, as last synthesized. The tile's height follows from it.
set top_logic_area 2720.0
