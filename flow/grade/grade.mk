# Release 2.0, the 1.2 GHz grade: the sources of release 1.3, built again by the flow of
# release 1.x with the grade's constraints and settings

G = build/g1200
GRADE_PATCHES = $(METAL_PATCHES) eco/clear_sweep/tb.patch
GRADE_RTL = $(patsubst %,$(G)/src/%,$(RTL))
# release 2.2, the metal-only change of the grade's top (flow/grade/metal.mk), and release 2.3,
# its metal-only fixes (flow/fix.mk)
GM = $(G)/metal
GX = $(G)/fix

# the patched sources, in a copy
$(G)/src.hash: FORCE
	@mkdir -p $(G)
	@$(STAMP) $@ $(GRADE_PATCHES) $(ECO_SOURCES) $(wildcard eco/count_clear/tests/* eco/count_clear/tests/*/*)

$(G)/src/done: $(G)/src.hash
	rm -rf $(G)/src
	mkdir -p $(G)/src
	cp -r rtl tb tests model $(G)/src/
	for patch in $(GRADE_PATCHES); do patch -d $(G)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: grade-src
grade-src: $(G)/src/done

# The grade's top carries release 1.2's spare clusters. They are added once the scan chains are
# stitched, since each cluster's flop joins one, and are legalized by detailed placement.
ifeq ($(B),$(G))
top_stages = spares
top_script_spares = flow/grade/spares.tcl
top_inputs_spares = flow/recover/common.tcl flow/eco/common.tcl flow/top/global_route.tcl
top_previous_spares = scan_stitch
top_previous_detail_place = spares
endif

# Every flow target of release 1.x, made for the grade in its own folder: make grade-tile,
# grade-top, grade-gds, grade-equivalence and so on.
GRADE_MAKE = GRADE_SETTINGS=flow/grade/settings.tcl $(MAKE) --no-print-directory B=$(G) RTL="$(GRADE_RTL)" \
    GRADE_PINS=flow/grade/top_pins.txt tile_SDC=constraints/dba_tile_1200.sdc top_SDC=constraints/dba_top_1200.sdc

grade-%: $(G)/src/done
	$(GRADE_MAKE) $*

# The spare list of the hand-off is read from the routed top as it stands, and written only
# once its spares pass their check.
$(G)/top/spares.txt: $(G)/top/final.def scripts/check_spares.py
	python3 scripts/check_spares.py --def $(G)/top/final.def \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(G)/tile/abstract/dba_tile.lef --list $@.partial
	mv $@.partial $@

# The grade's hand-off set, beside release 1.4's, from its own sign-off runs: release 2.3's top, the
# metal-only fixes of 2.2's, with the grade's tile. make grade-handoff-2.2 and grade-handoff-2.1
# give the earlier releases' sets.
.PHONY: grade-handoff grade-handoff-2.2 grade-handoff-2.1
grade-handoff: $(G)/src/done $(GX)/src/done
	$(GRADE_MAKE) $(GX)/top/spares.txt
	$(GRADE_MAKE) handoff H=build/handoff-1200 HANDOFF_TOP=$(GX)/top HANDOFF_TOP_RUN=dba_top_1200_fix \
	    HANDOFF_TILE_RUN=dba_tile_1200 HANDOFF_LOOP=build/checks/g1200-fix/loop_slack.rpt \
	    HANDOFF_EXTRA=dba_top_spares.txt=$(GX)/top/spares.txt HANDOFF_GRADE="1.2 GHz, clk at 833 ps (release 2.3)"

grade-handoff-2.2: $(G)/src/done $(GM)/src/done
	$(GRADE_MAKE) $(GM)/top/spares.txt
	$(GRADE_MAKE) handoff H=build/handoff-1200-2.2 HANDOFF_TOP=$(GM)/top HANDOFF_TOP_RUN=dba_top_1200_metal \
	    HANDOFF_TILE_RUN=dba_tile_1200 HANDOFF_LOOP=build/checks/g1200-metal/loop_slack.rpt \
	    HANDOFF_EXTRA=dba_top_spares.txt=$(GM)/top/spares.txt HANDOFF_GRADE="1.2 GHz, clk at 833 ps (release 2.2)"

grade-handoff-2.1: $(G)/src/done
	$(GRADE_MAKE) $(G)/top/spares.txt
	$(GRADE_MAKE) handoff H=build/handoff-1200-2.1 HANDOFF_TOP=$(G)/top HANDOFF_TOP_RUN=dba_top_1200 \
	    HANDOFF_TILE_RUN=dba_tile_1200 HANDOFF_LOOP=build/checks/g1200/loop_slack.rpt \
	    HANDOFF_EXTRA=dba_top_spares.txt=$(G)/top/spares.txt HANDOFF_GRADE="1.2 GHz, clk at 833 ps (release 2.1)"

# worst setup path of each class at a stage: make grade-classes CLASS_STAGE=detail_place
CLASS_STAGE ?= detail_place
.PHONY: grade-classes
grade-classes:
	@for level in tile top; do \
	    top=$$(test $$level = tile && echo dba_tile || echo dba_top); \
	    sdc=constraints/$${top}_1200.sdc; \
	    macros=$$(test $$level = top && echo "$(SRAM_LEFS) $(G)/tile/abstract/dba_tile.lef"); \
	    libs=$$(test $$level = top && echo "$(SRAM_LIBS) $(G)/tile/abstract/dba_tile_ss.lib"); \
	    GRADE_SETTINGS=flow/grade/settings.tcl LEVEL=$$top LEVEL_DIR=flow/$$level STAGE=timing STAGE_NAME=$(CLASS_STAGE) \
	    STAGE_DIR=$(G)/$$level SDC=$$sdc MACRO_LEFS="$$macros" MACRO_LIBS="$$libs" STAGE_IN=$(G)/$$level/$(CLASS_STAGE).odb \
	    REPORT=$(G)/$$level/classes_$(CLASS_STAGE).rpt \
	        $(LAYOUT) scripts/path_classes.tcl > $(G)/$$level/logs/classes_$(CLASS_STAGE).log 2>&1 \
	        || { tail -20 $(G)/$$level/logs/classes_$(CLASS_STAGE).log; exit 1; }; \
	    cat $(G)/$$level/classes_$(CLASS_STAGE).rpt; \
	done

# Worst paths of a routed grade top at one corner, read from a sign-off run's DEF,
# parasitics and written SDC (in ns and fF), for the run records. The tile's views come from
# PATHS_BUILD.
PATHS_RUN ?= build/signoff/dba_top_1200
PATHS_BUILD ?= $(G)
PATHS_CORNER ?= SS
PATHS_DELAY ?= max
PATHS_COUNT ?= 10
PATHS_TO ?=
PATHS_REPORT ?= $(PATHS_BUILD)/top/paths_$(PATHS_CORNER)_$(PATHS_DELAY).rpt
.PHONY: grade-paths
grade-paths:
	corner=$$(echo $(PATHS_CORNER) | tr A-Z a-z); \
	libs=$$(case $$corner in ss) echo "$(SLOW_LIBS)";; tt) echo "$(TYPICAL_LIBS)";; ff) echo "$(FAST_LIBS)";; esac); \
	for file in $(PATHS_RUN)/layout/final.def $(PATHS_RUN)/parasitics/$(PATHS_CORNER).spef \
	    $(PATHS_RUN)/timing/func/$(PATHS_CORNER)/effective.sdc $(PATHS_BUILD)/tile/abstract/dba_tile_$$corner.lib; do \
	    test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; \
	done; \
	GRADE_SETTINGS=flow/grade/settings.tcl LEVEL=dba_top LEVEL_DIR=flow/top STAGE=timing_routed STAGE_DIR=$(PATHS_BUILD)/top \
	DEF=$(PATHS_RUN)/layout/final.def SPEF=$(PATHS_RUN)/parasitics/$(PATHS_CORNER).spef \
	SDC=$(PATHS_RUN)/timing/func/$(PATHS_CORNER)/effective.sdc SDC_UNITS="ns fF" \
	CORNER_LIBS="$$libs" CORNER_MACRO_LIBS="$(SRAM_LIBS) $(PATHS_BUILD)/tile/abstract/dba_tile_$$corner.lib" MACRO_LIBS= \
	MACRO_LEFS="$(SRAM_LEFS) $(PATHS_BUILD)/tile/abstract/dba_tile.lef" PATH_DELAY=$(PATHS_DELAY) PATH_COUNT=$(PATHS_COUNT) PATH_TO='$(PATHS_TO)' REPORT=$(PATHS_REPORT) \
	    $(LAYOUT) scripts/worst_paths.tcl > $(PATHS_REPORT:.rpt=.log) 2>&1 || { tail -20 $(PATHS_REPORT:.rpt=.log); exit 1; }
	@grep -c "^Startpoint" $(PATHS_REPORT)

include flow/grade/signoff.mk
include flow/grade/metal.mk

# The clear sweep of the tile_count run with release 1.3's bench and with the grade's, at the
# periods that show the clock ratio, and against RTL patches that move the count's clear
.PHONY: clear-sweep
clear-sweep: $(G)/src/done $(M)/src/done
	@mkdir -p $(G)/sweep
	TOP_BENCH_SIMULATION="$(TOP_BENCH_SIMULATION)" python3 scripts/clear_sweep.py --grade $(G)/src --release $(M)/src \
	    --patch eco/clear_sweep/tb.patch --mutants $(sort $(wildcard eco/clear_sweep/mutants/*.patch)) \
	    --work $(G)/sweep --jobs 8 > $(G)/sweep/summary.txt; status=$$?; cat $(G)/sweep/summary.txt; exit $$status

# layout picture of the grade's routed top with its spare cells marked, generated by
# scripts/floorplan_picture.py and committed
.PHONY: grade-picture
grade-picture: doc/images/dba_top_1200.png

doc/images/dba_top_1200.png: $(G)/top/final.odb scripts/floorplan_picture.py flow/top/floorplan.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_file=$(G)/top/final.def -rd stamp=$(G)/top/final.hash \
	    -rd lefs="$(CELL_LEFS) $(SRAM_LEFS) $(G)/tile/abstract/dba_tile.lef" -rd floorplan=flow/top/floorplan.tcl -rd picture=$@ \
	    -rd spares=spare_ -r scripts/floorplan_picture.py

# The read bound of the clear at the grade's period: release 1.3's bench of the ring node, with
# its clk (half periods of 417 and 416 ps) and random start (0 to 832 ps) set for 833 ps
GRADE_BOUND_RTL = $(addprefix $(G)/src/rtl/,dba_ring_node.v dba_handshake_sender.v dba_handshake_receiver.v dba_sync.v dba_clock_gate.v)

.PHONY: grade-ring-bound
grade-ring-bound: $(G)/src/done
	@mkdir -p $(G)/bound
	sed -e 's|forever #0.4445 clk = ~clk;|forever begin #0.417 clk = ~clk; #0.416 clk = ~clk; end|' \
	    -e 's|(\$$urandom(seed) % 889)|($$urandom(seed) % 833)|' scripts/ring_bound_tb.sv > $(G)/bound/ring_bound_tb.sv
	@grep -q '#0.417 clk = ~clk; #0.416 clk' $(G)/bound/ring_bound_tb.sv && grep -q 'urandom(seed) % 833' $(G)/bound/ring_bound_tb.sv \
	    || { echo "FAIL the ring-bound bench's clock lines were not found"; exit 1; }
	for seed in 1 2 3; do \
	    $(RING_BOUND_SIMULATION) $$seed $(G)/bound/ring_bound_tb.sv $(GRADE_BOUND_RTL) \
	        $(G)/src/tb/cells/ICGx1_ASAP7_75t_R.v +bound=$(RING_BOUND) > $(G)/bound/seed_$$seed.log 2>&1 \
	        || { tail -5 $(G)/bound/seed_$$seed.log; exit 1; }; \
	    tail -2 $(G)/bound/seed_$$seed.log; \
	done

