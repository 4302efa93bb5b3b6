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

# The metal-only steps on the routed 1.2 top, each with its own output. The trial reads
# sign-off's parasitics of that top and saves nothing.
MT = $(M)/top
METAL_START = $(RC)/top/final.odb
METAL_SIGNOFF_TOP = $(CHECK_SIGNOFF)/dba_top_recovered
METAL_SETTINGS = flow/metal/common.tcl flow/recover/common.tcl flow/eco/common.tcl flow/open.tcl $(LAYOUT_HOOKS) \
    flow/top/layers.tcl flow/top/global_route.tcl $(top_SDC) $(top_MACRO_LIBS) $(top_MACRO_LIBS_FAST)
METAL_ENV = LEVEL=$(top_TOP) LEVEL_DIR=flow/top STAGE_DIR=$(MT) SDC=$(top_SDC) \
    MACRO_LEFS="$(top_MACRO_LEFS)" MACRO_LIBS="$(top_MACRO_LIBS)" MACRO_LIBS_FAST="$(top_MACRO_LIBS_FAST)"

.PHONY: metal metal-trial metal-timing

$(MT)/trial.hash: FORCE $(METAL_START)
	@mkdir -p $(MT)/logs
	@$(STAMP) $@ flow/metal/trial.tcl $(METAL_SETTINGS) $(METAL_START) \
	    $(METAL_SIGNOFF_TOP)/parasitics/SS.spef $(METAL_SIGNOFF_TOP)/parasitics/FF.spef

$(MT)/trial_func.rpt $(MT)/trial_shift.rpt &: $(MT)/trial.hash
	for mode in func shift; do \
	    $(METAL_ENV) STAGE=eco STAGE_IN=$(METAL_START) SIGNOFF_MODE=$$mode \
	    ECO_SPEF_SS=$(METAL_SIGNOFF_TOP)/parasitics/SS.spef ECO_SPEF_FF=$(METAL_SIGNOFF_TOP)/parasitics/FF.spef \
	        $(LAYOUT) flow/metal/trial.tcl > $(MT)/logs/trial_$$mode.log 2>&1 \
	        || { tail -30 $(MT)/logs/trial_$$mode.log; exit 1; }; \
	done

metal-trial: $(MT)/trial_func.rpt $(MT)/trial_shift.rpt
	@cat $^

# rewire on the released database
$(MT)/rewire.hash: FORCE $(METAL_START)
	@mkdir -p $(MT)/logs
	@$(STAMP) $@ flow/metal/rewire.tcl $(METAL_SETTINGS) $(METAL_START)

$(MT)/metal_rewire.def: $(MT)/rewire.hash
	$(METAL_ENV) STAGE=eco STAGE_IN=$(METAL_START) \
	    $(LAYOUT) flow/metal/rewire.tcl > $(MT)/logs/rewire.log 2>&1 || { tail -30 $(MT)/logs/rewire.log; exit 1; }

# the changed nets routed in a scratch database and spliced into the rewired DEF
$(MT)/route.hash: FORCE $(MT)/metal_rewire.def
	@$(STAMP) $@ flow/metal/route.tcl flow/metal/splice.py $(METAL_SETTINGS) $(MT)/metal_rewire.def $(MT)/metal_changed.txt

$(MT)/metal_route.def: $(MT)/route.hash
	$(METAL_ENV) STAGE=metal_route \
	    $(LAYOUT) flow/metal/route.tcl > $(MT)/logs/route.log 2>&1 || { tail -30 $(MT)/logs/route.log; exit 1; }
	@if [ -s $(MT)/metal_route_drc.rpt ]; then echo "FAIL the router left violations: $(MT)/metal_route_drc.rpt"; exit 1; fi
	python3 flow/metal/splice.py --rewired $(MT)/metal_rewire.def --routed $(MT)/metal_scratch.def \
	    --nets $(MT)/metal_changed.txt --out $@

# the database of the result, timed on extracted wires in both modes
$(MT)/final.hash: FORCE $(MT)/metal_route.def
	@$(STAMP) $@ flow/metal/final.tcl $(METAL_SETTINGS) $(MT)/metal_route.def

$(MT)/final.odb $(MT)/final.def &: $(MT)/final.hash
	$(METAL_ENV) STAGE=metal_final \
	    $(LAYOUT) flow/metal/final.tcl > $(MT)/logs/final.log 2>&1 || { tail -30 $(MT)/logs/final.log; exit 1; }
	@if [ -s $(MT)/metal_antennas.rpt ]; then echo "FAIL antenna violations: $(MT)/metal_antennas.rpt"; exit 1; fi

$(MT)/timing.hash: FORCE $(MT)/final.odb
	@$(STAMP) $@ flow/metal/timing.tcl $(METAL_SETTINGS) $(MT)/final.odb $(MT)/metal_endpoints.txt

$(MT)/metal_timing_func.rpt $(MT)/metal_timing_shift.rpt &: $(MT)/timing.hash
	for mode in func shift; do \
	    $(METAL_ENV) STAGE=eco STAGE_IN=$(MT)/final.odb SIGNOFF_MODE=$$mode \
	        $(LAYOUT) flow/metal/timing.tcl > $(MT)/logs/timing_$$mode.log 2>&1 \
	        || { tail -30 $(MT)/logs/timing_$$mode.log; exit 1; }; \
	done

metal-timing: $(MT)/metal_timing_func.rpt $(MT)/metal_timing_shift.rpt
	@cat $^

# GDS of the metal-only top, merged with the unchanged tile's as in the flow
$(MT)/gds.hash: FORCE $(MT)/final.odb
	@$(STAMP) $@ $(MT)/final.odb $(MT)/final.def flow/gds.py $(LAYER_TECH) $(top_MACRO_GDS)

$(MT)/final.gds: $(MT)/gds.hash
	klayout -zz -rd lyt=$(LAYER_TECH) -rd def_file=$(MT)/final.def -rd gds_out=$@ \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(top_MACRO_LEFS))" \
	    -rd gds_files="$(CELL_GDS) $(top_MACRO_GDS)" -rd allow_empty=fakeram_ \
	    -r flow/gds.py > $(MT)/logs/gds.log 2>&1 || (tail -20 $(MT)/logs/gds.log; exit 1)

metal: $(MT)/final.gds $(MT)/metal_timing_func.rpt $(M)/synth/synth.v

# the spare list of the hand-off, each spare used with its function, or free
$(MT)/spares.txt: $(RC)/top/spares.txt $(MT)/metal_rewire.def flow/metal/spare_list.py
	python3 flow/metal/spare_list.py --spares $(RC)/top/spares.txt --used $(MT)/metal_spares.txt --out $@

# layout picture of the metal-only top with its used spare cells marked apart from the free
# ones, generated by scripts/floorplan_picture.py and committed
.PHONY: metal-picture
metal-picture: doc/images/dba_top_metal.png

doc/images/dba_top_metal.png: $(MT)/final.odb $(MT)/metal_rewire.def scripts/floorplan_picture.py flow/top/floorplan.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_file=$(MT)/final.def -rd stamp=$(MT)/final.hash \
	    -rd lefs="$(CELL_LEFS) $(top_MACRO_LEFS)" -rd floorplan=flow/top/floorplan.tcl -rd picture=$@ -rd spares=spare_ \
	    -rd used=$(MT)/metal_spares.txt -r scripts/floorplan_picture.py

# The read bound of the clear, from a simulation of the patched ring node alone over random
# clock phases; it fails if a read at the interface's bound can miss the cleared count.
RING_BOUND = 20
RING_BOUND_RTL = $(addprefix $(M)/src/rtl/,dba_ring_node.v dba_handshake_sender.v dba_handshake_receiver.v dba_sync.v dba_clock_gate.v)

.PHONY: ring-bound
ring-bound: $(M)/src/done
	@mkdir -p $(M)/bound
	for seed in 1 2 3; do \
	    $(SIMULATION) --top ring_bound_tb --seed $$seed scripts/ring_bound_tb.sv $(RING_BOUND_RTL) \
	        $(M)/src/tb/cells/ICGx1_ASAP7_75t_R.v +bound=$(RING_BOUND) > $(M)/bound/seed_$$seed.log 2>&1 \
	        || { tail -5 $(M)/bound/seed_$$seed.log; exit 1; }; \
	    tail -2 $(M)/bound/seed_$$seed.log; \
	done

# the bench case that the 1.3 bench patch adds, against a fresh run of its generator
.PHONY: metal-cases
metal-cases: $(M)/src/done
	rm -rf $(M)/cases && mkdir -p $(M)/cases && cp -r $(M)/src/model $(M)/src/tests $(M)/cases/
	cd $(M)/cases && python3 tests/gen_saturation.py > /dev/null
	diff -r $(M)/src/tests/cases/saturation $(M)/cases/tests/cases/saturation
