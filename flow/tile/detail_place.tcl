# dba_tile detailed placement settings

# The tile's core has a third of its area free, so repair may buy slack with cells.
set area_per_period 10
