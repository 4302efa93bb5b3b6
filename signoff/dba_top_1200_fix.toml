# Release 2.3 top: the routed 2.2 grade top after the metal-only fixes on its spare cells
include = "signoff/dba_top_1200.limits.toml"
design = "designs/dba_top_1200_fix.json"
patience = 3

[files]
synth = "build/g1200/fix/synth/synth.v"
def = "build/g1200/fix/top/final.def"
gds = "build/g1200/fix/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_top_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_top_1200.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dba_tile"
lef = "build/g1200/tile/abstract/dba_tile.lef"
gds = "build/g1200/tile/final.gds"
lib = { slow = "build/g1200/tile/abstract/dba_tile_ss.lib", typical = "build/g1200/tile/abstract/dba_tile_tt.lib", fast = "build/g1200/tile/abstract/dba_tile_ff.lib" }
report = "build/signoff/dba_tile_1200/report.json"

# The core reset's second stage hangs two tree levels above its leaf, ahead of the registers
# around it, so that its trunk to the three stream readies fits the period (run r33).
[[timing.offset]]
name = ["u_rst_sync_core.stage_2$_DFF_P_"]
reason = "the core reset synchronizer's second stage is clocked early for the reset-to-ready paths at the stream ports"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["load_data[12]", "load_data[13]", "load_data[14]", "load_data[15]", "load_data[28]", "load_data[29]", "load_data[30]", "load_data[31]", "load_data[44]", "load_data[45]", "load_data[46]", "load_data[47]", "load_data[60]", "load_data[61]", "load_data[62]", "load_data[63]", "load_data[76]", "load_data[77]", "load_data[78]", "load_data[79]", "load_data[92]", "load_data[93]", "load_data[94]", "load_data[95]", "load_data[108]", "load_data[109]", "load_data[110]", "load_data[111]", "load_data[124]", "load_data[125]", "load_data[126]", "load_data[127]"]
reason = "the block reads bits 11:0 of each 16-bit load lane and ignores bits 15:12, as the specification states"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset input is asynchronous and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset input is asynchronous; it enters the two-flop reset synchronizer and cuts the configuration request ahead of its two-flop synchronizer"

[power]
workload = "test=workload,case=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The SoC feeds the M9 straps through 16 um bumps on a 25 um checkerboard, VDD and VSS
# alternating (each rail's bumps 50 um apart along a row); make build/flow/top/bumps.toml
# lists the straps under each bump. The grade has the grid of release 1.x, so the same straps.
sources.VDD = [["M9", 24.760, 27.270], ["M9", 24.760, 33.270], ["M9", 24.760, 39.270], ["M9", 24.760, 77.270], ["M9", 24.760, 83.270], ["M9", 24.760, 89.270], ["M9", 24.760, 127.270], ["M9", 24.760, 133.270], ["M9", 24.760, 139.270], ["M9", 24.760, 177.270], ["M9", 24.760, 183.270], ["M9", 24.760, 189.270], ["M9", 56.760, 2.270], ["M9", 56.760, 8.270], ["M9", 56.760, 14.270], ["M9", 56.760, 52.270], ["M9", 56.760, 58.270], ["M9", 56.760, 64.270], ["M9", 56.760, 102.270], ["M9", 56.760, 108.270], ["M9", 56.760, 114.270], ["M9", 56.760, 152.270], ["M9", 56.760, 158.270], ["M9", 56.760, 164.270], ["M9", 56.760, 202.270], ["M9", 56.760, 208.270], ["M9", 56.760, 214.270], ["M9", 72.760, 27.270], ["M9", 72.760, 33.270], ["M9", 72.760, 39.270], ["M9", 72.760, 77.270], ["M9", 72.760, 83.270], ["M9", 72.760, 89.270], ["M9", 72.760, 127.270], ["M9", 72.760, 133.270], ["M9", 72.760, 139.270], ["M9", 72.760, 177.270], ["M9", 72.760, 183.270], ["M9", 72.760, 189.270], ["M9", 104.760, 2.270], ["M9", 104.760, 8.270], ["M9", 104.760, 14.270], ["M9", 104.760, 52.270], ["M9", 104.760, 58.270], ["M9", 104.760, 64.270], ["M9", 104.760, 102.270], ["M9", 104.760, 108.270], ["M9", 104.760, 114.270], ["M9", 104.760, 152.270], ["M9", 104.760, 158.270], ["M9", 104.760, 164.270], ["M9", 104.760, 202.270], ["M9", 104.760, 208.270], ["M9", 104.760, 214.270], ["M9", 120.760, 27.270], ["M9", 120.760, 33.270], ["M9", 120.760, 39.270], ["M9", 120.760, 77.270], ["M9", 120.760, 83.270], ["M9", 120.760, 89.270], ["M9", 120.760, 127.270], ["M9", 120.760, 133.270], ["M9", 120.760, 139.270], ["M9", 120.760, 177.270], ["M9", 120.760, 183.270], ["M9", 120.760, 189.270], ["M9", 152.760, 2.270], ["M9", 152.760, 8.270], ["M9", 152.760, 14.270], ["M9", 152.760, 52.270], ["M9", 152.760, 58.270], ["M9", 152.760, 64.270], ["M9", 152.760, 102.270], ["M9", 152.760, 108.270], ["M9", 152.760, 114.270], ["M9", 152.760, 152.270], ["M9", 152.760, 158.270], ["M9", 152.760, 164.270], ["M9", 152.760, 202.270], ["M9", 152.760, 208.270], ["M9", 152.760, 214.270], ["M9", 184.760, 27.270], ["M9", 184.760, 33.270], ["M9", 184.760, 39.270], ["M9", 168.760, 27.270], ["M9", 168.760, 33.270], ["M9", 168.760, 39.270], ["M9", 184.760, 77.270], ["M9", 184.760, 83.270], ["M9", 184.760, 89.270], ["M9", 168.760, 77.270], ["M9", 168.760, 83.270], ["M9", 168.760, 89.270], ["M9", 184.760, 127.270], ["M9", 184.760, 133.270], ["M9", 184.760, 139.270], ["M9", 168.760, 127.270], ["M9", 168.760, 133.270], ["M9", 168.760, 139.270], ["M9", 184.760, 177.270], ["M9", 184.760, 183.270], ["M9", 184.760, 189.270], ["M9", 168.760, 177.270], ["M9", 168.760, 183.270], ["M9", 168.760, 189.270], ["M9", 200.760, 2.270], ["M9", 200.760, 8.270], ["M9", 200.760, 14.270], ["M9", 200.760, 52.270], ["M9", 200.760, 58.270], ["M9", 200.760, 64.270], ["M9", 200.760, 102.270], ["M9", 200.760, 108.270], ["M9", 200.760, 114.270], ["M9", 200.760, 152.270], ["M9", 200.760, 158.270], ["M9", 200.760, 164.270], ["M9", 200.760, 202.270], ["M9", 200.760, 208.270], ["M9", 200.760, 214.270], ["M9", 232.760, 27.270], ["M9", 232.760, 33.270], ["M9", 232.760, 39.270], ["M9", 232.760, 77.270], ["M9", 232.760, 83.270], ["M9", 232.760, 89.270], ["M9", 232.760, 127.270], ["M9", 232.760, 133.270], ["M9", 232.760, 139.270], ["M9", 232.760, 177.270], ["M9", 232.760, 183.270], ["M9", 232.760, 189.270], ["M9", 248.760, 2.270], ["M9", 248.760, 8.270], ["M9", 248.760, 14.270], ["M9", 248.760, 52.270], ["M9", 248.760, 58.270], ["M9", 248.760, 64.270], ["M9", 248.760, 102.270], ["M9", 248.760, 108.270], ["M9", 248.760, 114.270], ["M9", 248.760, 152.270], ["M9", 248.760, 158.270], ["M9", 248.760, 164.270], ["M9", 248.760, 202.270], ["M9", 248.760, 208.270], ["M9", 248.760, 214.270], ["M9", 280.760, 27.270], ["M9", 280.760, 33.270], ["M9", 280.760, 39.270], ["M9", 280.760, 77.270], ["M9", 280.760, 83.270], ["M9", 280.760, 89.270], ["M9", 280.760, 127.270], ["M9", 280.760, 133.270], ["M9", 280.760, 139.270], ["M9", 280.760, 177.270], ["M9", 280.760, 183.270], ["M9", 280.760, 189.270]]
sources.VSS = [["M9", 22.160, 2.270], ["M9", 22.160, 8.270], ["M9", 22.160, 14.270], ["M9", 22.160, 52.270], ["M9", 22.160, 58.270], ["M9", 22.160, 64.270], ["M9", 22.160, 102.270], ["M9", 22.160, 108.270], ["M9", 22.160, 114.270], ["M9", 22.160, 152.270], ["M9", 22.160, 158.270], ["M9", 22.160, 164.270], ["M9", 22.160, 202.270], ["M9", 22.160, 208.270], ["M9", 22.160, 214.270], ["M9", 54.160, 27.270], ["M9", 54.160, 33.270], ["M9", 54.160, 39.270], ["M9", 54.160, 77.270], ["M9", 54.160, 83.270], ["M9", 54.160, 89.270], ["M9", 54.160, 127.270], ["M9", 54.160, 133.270], ["M9", 54.160, 139.270], ["M9", 54.160, 177.270], ["M9", 54.160, 183.270], ["M9", 54.160, 189.270], ["M9", 70.160, 2.270], ["M9", 70.160, 8.270], ["M9", 70.160, 14.270], ["M9", 70.160, 52.270], ["M9", 70.160, 58.270], ["M9", 70.160, 64.270], ["M9", 70.160, 102.270], ["M9", 70.160, 108.270], ["M9", 70.160, 114.270], ["M9", 70.160, 152.270], ["M9", 70.160, 158.270], ["M9", 70.160, 164.270], ["M9", 70.160, 202.270], ["M9", 70.160, 208.270], ["M9", 70.160, 214.270], ["M9", 102.160, 27.270], ["M9", 102.160, 33.270], ["M9", 102.160, 39.270], ["M9", 102.160, 77.270], ["M9", 102.160, 83.270], ["M9", 102.160, 89.270], ["M9", 102.160, 127.270], ["M9", 102.160, 133.270], ["M9", 102.160, 139.270], ["M9", 102.160, 177.270], ["M9", 102.160, 183.270], ["M9", 102.160, 189.270], ["M9", 134.160, 2.270], ["M9", 134.160, 8.270], ["M9", 134.160, 14.270], ["M9", 118.160, 2.270], ["M9", 118.160, 8.270], ["M9", 118.160, 14.270], ["M9", 134.160, 52.270], ["M9", 134.160, 58.270], ["M9", 134.160, 64.270], ["M9", 118.160, 52.270], ["M9", 118.160, 58.270], ["M9", 118.160, 64.270], ["M9", 134.160, 102.270], ["M9", 134.160, 108.270], ["M9", 134.160, 114.270], ["M9", 118.160, 102.270], ["M9", 118.160, 108.270], ["M9", 118.160, 114.270], ["M9", 134.160, 152.270], ["M9", 134.160, 158.270], ["M9", 134.160, 164.270], ["M9", 118.160, 152.270], ["M9", 118.160, 158.270], ["M9", 118.160, 164.270], ["M9", 134.160, 202.270], ["M9", 134.160, 208.270], ["M9", 134.160, 214.270], ["M9", 118.160, 202.270], ["M9", 118.160, 208.270], ["M9", 118.160, 214.270], ["M9", 150.160, 27.270], ["M9", 150.160, 33.270], ["M9", 150.160, 39.270], ["M9", 150.160, 77.270], ["M9", 150.160, 83.270], ["M9", 150.160, 89.270], ["M9", 150.160, 127.270], ["M9", 150.160, 133.270], ["M9", 150.160, 139.270], ["M9", 150.160, 177.270], ["M9", 150.160, 183.270], ["M9", 150.160, 189.270], ["M9", 182.160, 2.270], ["M9", 182.160, 8.270], ["M9", 182.160, 14.270], ["M9", 182.160, 52.270], ["M9", 182.160, 58.270], ["M9", 182.160, 64.270], ["M9", 182.160, 102.270], ["M9", 182.160, 108.270], ["M9", 182.160, 114.270], ["M9", 182.160, 152.270], ["M9", 182.160, 158.270], ["M9", 182.160, 164.270], ["M9", 182.160, 202.270], ["M9", 182.160, 208.270], ["M9", 182.160, 214.270], ["M9", 198.160, 27.270], ["M9", 198.160, 33.270], ["M9", 198.160, 39.270], ["M9", 198.160, 77.270], ["M9", 198.160, 83.270], ["M9", 198.160, 89.270], ["M9", 198.160, 127.270], ["M9", 198.160, 133.270], ["M9", 198.160, 139.270], ["M9", 198.160, 177.270], ["M9", 198.160, 183.270], ["M9", 198.160, 189.270], ["M9", 230.160, 2.270], ["M9", 230.160, 8.270], ["M9", 230.160, 14.270], ["M9", 230.160, 52.270], ["M9", 230.160, 58.270], ["M9", 230.160, 64.270], ["M9", 230.160, 102.270], ["M9", 230.160, 108.270], ["M9", 230.160, 114.270], ["M9", 230.160, 152.270], ["M9", 230.160, 158.270], ["M9", 230.160, 164.270], ["M9", 230.160, 202.270], ["M9", 230.160, 208.270], ["M9", 230.160, 214.270], ["M9", 246.160, 27.270], ["M9", 246.160, 33.270], ["M9", 246.160, 39.270], ["M9", 246.160, 77.270], ["M9", 246.160, 83.270], ["M9", 246.160, 89.270], ["M9", 246.160, 127.270], ["M9", 246.160, 133.270], ["M9", 246.160, 139.270], ["M9", 246.160, 177.270], ["M9", 246.160, 183.270], ["M9", 246.160, 189.270], ["M9", 278.160, 2.270], ["M9", 278.160, 8.270], ["M9", 278.160, 14.270], ["M9", 278.160, 52.270], ["M9", 278.160, 58.270], ["M9", 278.160, 64.270], ["M9", 278.160, 102.270], ["M9", 278.160, 108.270], ["M9", 278.160, 114.270], ["M9", 278.160, 152.270], ["M9", 278.160, 158.270], ["M9", 278.160, 164.270], ["M9", 278.160, 202.270], ["M9", 278.160, 208.270], ["M9", 278.160, 214.270]]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_sender.request", "u_ring_node.u_config_receiver.acknowledge", "u_ring_node.u_status_sender.request", "u_ring_node.u_status_receiver.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_sender.held_data"]
to = ["u_ring_node.core_separate_x", "u_ring_node.restart_pulse", "u_ring_node.clear_pulse"]
reason = "configuration held stable while the request is high, taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_sender.held_data"]
to = ["u_ring_node.status_copy", "u_ring_node.count_copy"]
reason = "status and tile count held stable while the request is high, taken only after the synchronized request rises"

# M8 and M9 and the vias that join them carry the power grid alone, and stay as 2.2 has them.
[frozen]
start = "build/g1200/metal/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.3 changes metal alone on the routed 2.2 top, whose pins are release 1.3's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The trial maps the fixes onto two spare cells, of clusters 21 and 28, and changes 8 nets: two new
# outputs, the two clusters' tie nets and four nets that gain or lose a pin. No other net may be
# rerouted.
[[goal]]
figure = "nets_rerouted"
max = 8

# Setup of the top at SS no more than 1 ps below release 2.2's +20.1 ps (run r41)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0191
