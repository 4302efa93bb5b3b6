# Cozumel-DBA compute tile (hardened, eight instances), 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the 24,000 estimate

[limits]
size_ratio = 1.0                   # the ceiling above is the bar itself
ir_drop_pct = 0.5                  # tile's share of the 3% static drop; the top holds the other 2.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock: 1.2 GHz at SS, OCV 5%
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline of release 1.x kept: 68.526 x 49.140 um
[[goal]]
figure = "die_area_um2"
max = 3368
