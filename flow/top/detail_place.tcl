# dba_top detailed placement settings

# Setup repair buffered 3,283 nets after placement for 7.7 ps (run r21). As in the tile,
# it may spend area only where the slack bought is worth it.
set area_per_period 10
