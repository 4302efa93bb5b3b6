# Release 1.3: clear_status clears the tile count, as a metal-only ECO on the spare cells of the
# routed 1.2 top

M = build/eco/metal
METAL_PATCHES = eco/tile_count/rtl.patch eco/tile_count/tb.patch $(wildcard eco/count_clear/rtl.patch eco/count_clear/tb.patch)
METAL_RTL = $(patsubst %,$(M)/src/%,$(RTL))

.PHONY: metal-src metal-synth

# the released sources with both patches stacked, in a copy
$(M)/src.hash: FORCE
	@mkdir -p $(M)
	@$(STAMP) $@ $(METAL_PATCHES) $(ECO_SOURCES) $(wildcard eco/count_clear/tests/* eco/count_clear/tests/*/*)

$(M)/src/done: $(M)/src.hash
	rm -rf $(M)/src
	mkdir -p $(M)/src
	cp -r rtl tb tests model $(M)/src/
	for patch in $(METAL_PATCHES); do patch -d $(M)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

metal-src: $(M)/src/done

# synthesis of the patched top, by the release's own script and settings
$(M)/synth.hash: FORCE $(M)/src/done
	@$(STAMP) $@ $(METAL_RTL) $(top_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk \
	    "$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_AIM) $(top_BLACKBOXES) $(top_RESETS)"

$(M)/synth/synth.v: $(M)/synth.hash
	@mkdir -p $(M)/synth $(M)/logs
	SYNTH_TOP=$(top_TOP) SYNTH_OUT=$(M)/synth SYNTH_SDC=$(top_SDC) \
	SYNTH_RTL="$(METAL_RTL)" SYNTH_BLACKBOXES="$(top_BLACKBOXES)" SYNTH_RESETS="$(top_RESETS)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) \
	    $(SYNTHESIS) > $(M)/logs/synth.log 2>&1 || (tail -20 $(M)/logs/synth.log; exit 1)
	touch $@

metal-synth: $(M)/synth/synth.v
