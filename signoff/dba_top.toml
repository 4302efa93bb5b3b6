# Top level with eight hardened tiles and eleven SRAMs
include = "signoff/dba_top.limits.toml"
design = "designs/dba_top.json"
patience = 3

[files]
synth = "build/flow/top/synth/synth.v"
def = "build/flow/top/detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/dba_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dba_tile"
lef = "build/flow/tile/abstract/dba_tile.lef"
lib = { slow = "build/flow/tile/abstract/dba_tile_ss.lib", typical = "build/flow/tile/abstract/dba_tile_tt.lib", fast = "build/flow/tile/abstract/dba_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset input is asynchronous and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset input is asynchronous and enters the two-flop reset synchronizer"

[power]
workload = "test=workload,case=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
