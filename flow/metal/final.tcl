# The spliced DEF read into a database of its own, with the antenna check of the new routes

source $::env(FLOW_DIR)/open.tcl
read_def $::env(STAGE_DIR)/metal_route.def
set_routing_layers -signal $signal_layers -clock $clock_layers

check_antennas -report_file $::env(STAGE_DIR)/metal_antennas.rpt
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
