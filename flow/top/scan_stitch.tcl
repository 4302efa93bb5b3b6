# dba_top scan chains
# Chains 0 to 15 run through one tile chain each and then the top's core registers.
# Chain 16 holds the ring node.
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set tile u_tile_[expr {$chain / 2}]
    set tile_chain [expr {$chain % 2}]
    lappend scan_chains [list clk scan_in\[$chain\] scan_out\[$chain\] \
        [list $tile scan_in\[$tile_chain\] scan_out\[$tile_chain\]]]
}
lappend scan_chains {ring_clk scan_in[16] scan_out[16] {}}
