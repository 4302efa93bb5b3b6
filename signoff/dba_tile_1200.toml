# Compute tile of the 1.2 GHz grade, hardened once and placed eight times
include = "signoff/dba_tile_1200.limits.toml"
design = "designs/dba_tile_1200.json"

[files]
synth = "build/g1200/tile/synth/synth.v"
def = "build/g1200/tile/final.def"
gds = "build/g1200/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_tile_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_tile_1200.sdc"]

# Port budgets from the top floorplan (derived in constraints/dba_tile_1200.sdc)
[[timing.port]]
name = ["op_*", "wt_*", "rsd_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power over the workload run, from its first tap to its last result
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
