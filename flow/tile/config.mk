# dba_tile build settings

tile_TOP = dba_tile
tile_SDC = constraints/dba_tile.sdc
tile_BLACKBOXES =
tile_RESETS = rst_n
tile_MACRO_LEFS =
tile_MACRO_LIBS =
