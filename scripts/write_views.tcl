# Netlist of a stage with its scan ports, and its parasitics: extracted where the stage is
# routed, else estimated from the placement

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF_OUT)
    puts "parasitics: extracted"
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    puts "parasitics: estimated from the placement"
}
