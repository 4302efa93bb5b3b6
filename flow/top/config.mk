# dba_top build settings

top_TOP = dba_top
top_SDC = constraints/dba_top.sdc
top_BLACKBOXES = dba_tile
top_RESETS = rst_n ring_rst_n
top_MACRO_LEFS = $(SRAM_LEFS) $(B)/tile/abstract/dba_tile.lef
top_MACRO_LIBS = $(SRAM_LIBS) $(B)/tile/abstract/dba_tile_ss.lib
top_MACRO_LIBS_FAST = $(SRAM_LIBS) $(B)/tile/abstract/dba_tile_ff.lib
top_MACRO_GDS = $(B)/tile/final.gds
