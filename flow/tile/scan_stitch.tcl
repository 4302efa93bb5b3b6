# dba_tile scan chains
# Each is a clock, an input port, an output port and the hardened block it passes.
set scan_chains {
    {clk scan_in[0] scan_out[0] {}}
    {clk scan_in[1] scan_out[1] {}}
}
