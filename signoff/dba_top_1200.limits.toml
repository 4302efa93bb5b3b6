# Cozumel-DBA top level, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling on the top's own cells, tiles excluded: twice the 17,000 estimate

[limits]
size_ratio = 1.0                   # the ceiling above is the bar itself
ir_drop_pct = 2.5                  # top's share of the 3% static drop; each tile holds the other 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.41, fakeram_256x64 = 3.74 }   # 6.0 and 3.5 mW at 1.125 GHz, scaled to 1.2 GHz

# Core clock: 1.2 GHz at SS, OCV 5%
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Register ring clock: 250 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Tile-load stream, west edge; the sender abuts the block
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Weight and kernel-tap stream, north edge; the DMA sits across the ISP
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Result stream, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register ring, south edge, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port in every mode: half the period of its clock
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: a 3x3 16-to-16 layer over one pixel tile, scaled to 16 lanes per tile
[[goal]]
figure = "layer_cycles_at_16_lanes"
value = "bench_layer_cycles * bench_lanes / 16"
max = 9300

# Outline of release 1.x kept: 303.156 x 216.540 um (1.4:1, wide east-west), the same slot in the SoC
[[goal]]
figure = "die_area_um2"
max = 65646
