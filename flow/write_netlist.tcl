# Netlist of a stage for the equivalence check

# The scan outputs carry the chains and have no counterpart in the RTL.

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
