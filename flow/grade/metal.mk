# Release 2.2: a command lands once across a core reset, as a metal-only ECO on the spare cells
# of the routed 2.1 grade top

GM_PATCHES = $(GRADE_PATCHES) eco/command_once/rtl.patch eco/command_once/tb.patch
GM_RTL = $(patsubst %,$(GM)/src/%,$(RTL))
GM_SDC = constraints/dba_top_1200.sdc

.PHONY: grade-metal-src grade-metal-synth

# the grade's sources with the release's patches stacked, in a copy
$(GM)/src.hash: FORCE
	@mkdir -p $(GM)
	@$(STAMP) $@ $(GM_PATCHES) $(ECO_SOURCES) $(wildcard eco/count_clear/tests/* eco/count_clear/tests/*/*)

$(GM)/src/done: $(GM)/src.hash
	rm -rf $(GM)/src
	mkdir -p $(GM)/src
	cp -r rtl tb tests model $(GM)/src/
	for patch in $(GM_PATCHES); do patch -d $(GM)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

grade-metal-src: $(GM)/src/done

# synthesis of the patched top, by the grade's script and settings, for the equivalence check
$(GM)/synth.hash: FORCE $(GM)/src/done
	@$(STAMP) $@ $(GM_RTL) $(GM_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk \
	    "$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_AIM) $(top_BLACKBOXES) $(top_RESETS)"

$(GM)/synth/synth.v: $(GM)/synth.hash
	@mkdir -p $(GM)/synth $(GM)/logs
	SYNTH_TOP=$(top_TOP) SYNTH_OUT=$(GM)/synth SYNTH_SDC=$(GM_SDC) \
	SYNTH_RTL="$(GM_RTL)" SYNTH_BLACKBOXES="$(top_BLACKBOXES)" SYNTH_RESETS="$(top_RESETS)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) \
	    $(SYNTHESIS) > $(GM)/logs/synth.log 2>&1 || (tail -20 $(GM)/logs/synth.log; exit 1)
	touch $@

grade-metal-synth: $(GM)/synth/synth.v

# The metal-only steps on the routed 2.1 top, each with its own output. The trial reads
# sign-off's parasitics of that top and saves nothing. Routing, the final database and its
# timing are release 1.3's steps.
GMT = $(GM)/top
GM_START = $(G)/top/final.odb
GM_SIGNOFF_TOP = $(CHECK_SIGNOFF)/dba_top_1200
GM_MACRO_LEFS = $(SRAM_LEFS) $(G)/tile/abstract/dba_tile.lef
GM_MACRO_LIBS = $(SRAM_LIBS) $(G)/tile/abstract/dba_tile_ss.lib
GM_MACRO_LIBS_FAST = $(SRAM_LIBS) $(G)/tile/abstract/dba_tile_ff.lib
GM_SETTINGS = flow/grade/metal/common.tcl flow/metal/common.tcl flow/recover/common.tcl flow/eco/common.tcl flow/open.tcl \
    flow/grade/settings.tcl $(LAYOUT_HOOKS) flow/top/layers.tcl flow/top/global_route.tcl $(GM_SDC) \
    $(GM_MACRO_LIBS) $(GM_MACRO_LIBS_FAST)
GM_ENV = GRADE_SETTINGS=flow/grade/settings.tcl LEVEL=$(top_TOP) LEVEL_DIR=flow/top STAGE_DIR=$(GMT) SDC=$(GM_SDC) \
    MACRO_LEFS="$(GM_MACRO_LEFS)" MACRO_LIBS="$(GM_MACRO_LIBS)" MACRO_LIBS_FAST="$(GM_MACRO_LIBS_FAST)"

.PHONY: grade-metal grade-metal-trial grade-metal-timing

$(GMT)/trial.hash: FORCE $(GM_START)
	@mkdir -p $(GMT)/logs
	@$(STAMP) $@ flow/grade/metal/trial.tcl $(GM_SETTINGS) $(GM_START) \
	    $(GM_SIGNOFF_TOP)/parasitics/SS.spef $(GM_SIGNOFF_TOP)/parasitics/FF.spef

$(GMT)/trial_func.rpt $(GMT)/trial_shift.rpt &: $(GMT)/trial.hash
	for mode in func shift; do \
	    $(GM_ENV) STAGE=eco STAGE_IN=$(GM_START) SIGNOFF_MODE=$$mode \
	    ECO_SPEF_SS=$(GM_SIGNOFF_TOP)/parasitics/SS.spef ECO_SPEF_FF=$(GM_SIGNOFF_TOP)/parasitics/FF.spef \
	        $(LAYOUT) flow/grade/metal/trial.tcl > $(GMT)/logs/trial_$$mode.log 2>&1 \
	        || { tail -30 $(GMT)/logs/trial_$$mode.log; exit 1; }; \
	done

grade-metal-trial: $(GMT)/trial_func.rpt $(GMT)/trial_shift.rpt
	@cat $^

# rewire on the released database
$(GMT)/rewire.hash: FORCE $(GM_START)
	@mkdir -p $(GMT)/logs
	@$(STAMP) $@ flow/grade/metal/rewire.tcl $(GM_SETTINGS) $(GM_START)

$(GMT)/metal_rewire.def: $(GMT)/rewire.hash
	$(GM_ENV) STAGE=eco STAGE_IN=$(GM_START) \
	    $(LAYOUT) flow/grade/metal/rewire.tcl > $(GMT)/logs/rewire.log 2>&1 || { tail -30 $(GMT)/logs/rewire.log; exit 1; }

# the changed nets routed in a scratch database and spliced into the rewired DEF
$(GMT)/route.hash: FORCE $(GMT)/metal_rewire.def
	@$(STAMP) $@ flow/metal/route.tcl flow/metal/splice.py $(GM_SETTINGS) $(GMT)/metal_rewire.def $(GMT)/metal_changed.txt

$(GMT)/metal_route.def: $(GMT)/route.hash
	$(GM_ENV) STAGE=metal_route \
	    $(LAYOUT) flow/metal/route.tcl > $(GMT)/logs/route.log 2>&1 || { tail -30 $(GMT)/logs/route.log; exit 1; }
	@if [ -s $(GMT)/metal_route_drc.rpt ]; then echo "FAIL the router left violations: $(GMT)/metal_route_drc.rpt"; exit 1; fi
	python3 flow/metal/splice.py --rewired $(GMT)/metal_rewire.def --routed $(GMT)/metal_scratch.def \
	    --nets $(GMT)/metal_changed.txt --out $@

# the database of the result, timed on extracted wires in both modes
$(GMT)/final.hash: FORCE $(GMT)/metal_route.def
	@$(STAMP) $@ flow/metal/final.tcl $(GM_SETTINGS) $(GMT)/metal_route.def

$(GMT)/final.odb $(GMT)/final.def &: $(GMT)/final.hash
	$(GM_ENV) STAGE=metal_final \
	    $(LAYOUT) flow/metal/final.tcl > $(GMT)/logs/final.log 2>&1 || { tail -30 $(GMT)/logs/final.log; exit 1; }
	@if [ -s $(GMT)/metal_antennas.rpt ]; then echo "FAIL antenna violations: $(GMT)/metal_antennas.rpt"; exit 1; fi

$(GMT)/timing.hash: FORCE $(GMT)/final.odb
	@$(STAMP) $@ flow/metal/timing.tcl $(GM_SETTINGS) $(GMT)/final.odb $(GMT)/metal_endpoints.txt

$(GMT)/metal_timing_func.rpt $(GMT)/metal_timing_shift.rpt &: $(GMT)/timing.hash
	for mode in func shift; do \
	    $(GM_ENV) STAGE=eco STAGE_IN=$(GMT)/final.odb SIGNOFF_MODE=$$mode \
	        $(LAYOUT) flow/metal/timing.tcl > $(GMT)/logs/timing_$$mode.log 2>&1 \
	        || { tail -30 $(GMT)/logs/timing_$$mode.log; exit 1; }; \
	done

grade-metal-timing: $(GMT)/metal_timing_func.rpt $(GMT)/metal_timing_shift.rpt
	@cat $^

# GDS of the metal-only top, merged with the grade's unchanged tile as in the flow
$(GMT)/gds.hash: FORCE $(GMT)/final.odb
	@$(STAMP) $@ $(GMT)/final.odb $(GMT)/final.def flow/gds.py $(LAYER_TECH) $(G)/tile/final.gds

$(GMT)/final.gds: $(GMT)/gds.hash
	klayout -zz -rd lyt=$(LAYER_TECH) -rd def_file=$(GMT)/final.def -rd gds_out=$@ \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(GM_MACRO_LEFS))" \
	    -rd gds_files="$(CELL_GDS) $(G)/tile/final.gds" -rd allow_empty=fakeram_ \
	    -r flow/gds.py > $(GMT)/logs/gds.log 2>&1 || (tail -20 $(GMT)/logs/gds.log; exit 1)

grade-metal: $(GMT)/trial_func.rpt $(GMT)/final.gds $(GMT)/metal_timing_func.rpt $(GM)/synth/synth.v

# The spare list of the hand-off, each spare used with its function, or free, written once the
# spares pass their check
$(GMT)/spares.txt: $(GMT)/final.def $(GMT)/metal_spares.txt scripts/check_spares.py
	python3 scripts/check_spares.py --def $(GMT)/final.def --used $(GMT)/metal_spares.txt \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(G)/tile/abstract/dba_tile.lef --list $@.partial
	mv $@.partial $@

# layout picture of the 2.2 top with its used spare cells marked apart from the free ones,
# generated by scripts/floorplan_picture.py and committed
.PHONY: grade-metal-picture
grade-metal-picture: doc/images/dba_top_1200_metal.png

doc/images/dba_top_1200_metal.png: $(GMT)/final.odb $(GMT)/metal_spares.txt scripts/floorplan_picture.py flow/top/floorplan.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_file=$(GMT)/final.def -rd stamp=$(GMT)/final.hash \
	    -rd lefs="$(CELL_LEFS) $(GM_MACRO_LEFS)" -rd floorplan=flow/top/floorplan.tcl -rd picture=$@ -rd spares=spare_ \
	    -rd used=$(GMT)/metal_spares.txt -r scripts/floorplan_picture.py

# The reset sweep of the command: the new test against the unpatched RTL at both clocks, the
# patched RTL and the fix's mutants, and the grade's earlier bench runs with the patch
.PHONY: command-sweep
command-sweep: $(G)/src/done $(M)/src/done
	@mkdir -p $(GM)/sweep
	TOP_BENCH_SIMULATION="$(TOP_BENCH_SIMULATION)" python3 scripts/command_sweep.py --grade $(G)/src --release $(M)/src \
	    --clear-patch eco/clear_sweep/tb.patch --patch eco/command_once/tb.patch --rtl-patch eco/command_once/rtl.patch \
	    --mutants $(sort $(wildcard eco/command_once/mutants/*.patch)) --design designs/dba_top_1200.json \
	    --metal-design designs/dba_top_1200_metal.json \
	    --work $(GM)/sweep --jobs 8 > $(GM)/sweep/summary.txt; status=$$?; cat $(GM)/sweep/summary.txt; exit $$status
