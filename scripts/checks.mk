# The project's own checks: scan shift, known outputs after reset, flat timing, and the
# targets that sign-off does not measure. They read the layout as it stands and never
# rebuild it. Each fails on a miss and on anything that it cannot read.

include tools/checks.mk

checks_default_goal := $(.DEFAULT_GOAL)

# Stage of the layout that the checks read
CHECK_STAGE ?= final
CHECK_FLOW = build/flow
CHECK_SIGNOFF = build/signoff

# The top under check: the flow's top of release 1.0 (CHECK_TOP=flow), the routed top of
# release 1.1 after the tile-count ECO (CHECK_TOP=eco), the top of release 1.2 recovered from
# it (CHECK_TOP=recovered), release 1.3's metal-only change of that (CHECK_TOP=metal), the
# 1.2 GHz grade of release 2.1 (CHECK_TOP=g1200), release 2.2's metal-only change of that
# (CHECK_TOP=g1200-metal), or the metal-only fixes of releases 1.4 and 2.3 on the tops of 1.3 and
# 2.2 (CHECK_TOP=fix, g1200-fix), each with its own results folder C. The tile is the flow's in the
# first four and the grade's own in the last two. Loop slack and the IR
# sum read each level's sign-off run (tile_CHECK_RUN, top_CHECK_RUN), whose report must carry
# the level's _CHECK_NAME. Flat timing and loop slack read the top's SDC, top_CHECK_SDC.
CHECK_TOP ?= flow
tile_CHECK_DIR = $(CHECK_FLOW)/tile
tile_CHECK_RUN = $(CHECK_SIGNOFF)/dba_tile
tile_CHECK_NAME = dba_tile
top_CHECK_SDC = constraints/dba_top.sdc
CHECK_PERIOD_NS = 0.889
ifeq ($(CHECK_TOP),flow)
top_CHECK_DIR ?= $(CHECK_FLOW)/top
top_CHECK_RUN ?= $(CHECK_SIGNOFF)/dba_top
top_CHECK_NAME = dba_top
CHECK_DESIGN ?= designs/dba_top.json
CHECK_TB_CELLS ?= tb/cells
C = build/checks/$(CHECK_STAGE)
CHECK_RTL_DIR = build/checks/rtl
else ifneq ($(filter eco recovered metal fix,$(CHECK_TOP)),)
ifneq ($(CHECK_STAGE),final)
$(error the ECO'd top is checked at its final stage only, not CHECK_STAGE=$(CHECK_STAGE))
endif
eco_CHECK_DIR = build/eco/tile_count/top
eco_CHECK_NAME = dba_top_eco
recovered_CHECK_DIR = build/eco/recovery/top
recovered_CHECK_NAME = dba_top_recovered
metal_CHECK_DIR = build/eco/metal/top
metal_CHECK_NAME = dba_top_metal
fix_CHECK_DIR = build/eco/fix/top
fix_CHECK_NAME = dba_top_fix
top_CHECK_DIR ?= $($(CHECK_TOP)_CHECK_DIR)
top_CHECK_RUN ?= $(CHECK_SIGNOFF)/$($(CHECK_TOP)_CHECK_NAME)
top_CHECK_NAME = $($(CHECK_TOP)_CHECK_NAME)
# Release 1.2 changes no function, so the tops of 1.1 and 1.2 take the sources and bench of
# 1.1; release 1.3 takes its own.
ifeq ($(CHECK_TOP),metal)
CHECK_DESIGN ?= designs/dba_top_metal.json
CHECK_TB_CELLS ?= build/eco/metal/src/tb/cells
else ifeq ($(CHECK_TOP),fix)
CHECK_DESIGN ?= designs/dba_top_fix.json
CHECK_TB_CELLS ?= build/eco/fix/src/tb/cells
# against release 1.3's flat timing and loop slack (run r32)
METAL_GOALS = --setup 9.8 --hold 10.3 --loop-slack 72.7
CHECK_EXTRA = metal-goals
else
CHECK_DESIGN ?= designs/dba_top_eco.json
CHECK_TB_CELLS ?= build/eco/tile_count/src/tb/cells
endif
C = build/checks/$(CHECK_TOP)
CHECK_RTL_DIR = $(C)/rtl
else ifneq ($(filter g1200 g1200-metal g1200-fix,$(CHECK_TOP)),)
tile_CHECK_DIR = build/g1200/tile
tile_CHECK_RUN = $(CHECK_SIGNOFF)/dba_tile_1200
tile_CHECK_NAME = dba_tile_1200
top_CHECK_SDC = constraints/dba_top_1200.sdc
CHECK_PERIOD_NS = 0.833
ifeq ($(CHECK_TOP),g1200)
top_CHECK_DIR ?= build/g1200/top
top_CHECK_RUN ?= $(CHECK_SIGNOFF)/dba_top_1200
top_CHECK_NAME = dba_top_1200
CHECK_DESIGN ?= designs/dba_top_1200.json
CHECK_TB_CELLS ?= build/g1200/src/tb/cells
# Results of a stage before the final one go to a folder of their own, so that they never stand
# where the final loop-slack report is taken from.
C = build/checks/g1200$(if $(filter-out final,$(CHECK_STAGE)),_$(CHECK_STAGE))
else ifeq ($(CHECK_TOP),g1200-metal)
# release 2.2: the metal-only change of the grade's routed top, with its own sources and bench
ifneq ($(CHECK_STAGE),final)
$(error the metal-only top is checked at its final stage only, not CHECK_STAGE=$(CHECK_STAGE))
endif
top_CHECK_DIR ?= build/g1200/metal/top
top_CHECK_RUN ?= $(CHECK_SIGNOFF)/dba_top_1200_metal
top_CHECK_NAME = dba_top_1200_metal
CHECK_DESIGN ?= designs/dba_top_1200_metal.json
CHECK_TB_CELLS ?= build/g1200/metal/src/tb/cells
CHECK_SPARES_USED = --used build/g1200/metal/top/metal_spares.txt
C = build/checks/g1200-metal
CHECK_EXTRA_METAL = metal-goals
METAL_GOALS = --setup 21.1 --hold 10.3 --loop-slack 58.4
else
# release 2.3: the metal-only fixes on the top of release 2.2
ifneq ($(CHECK_STAGE),final)
$(error the fixed top is checked at its final stage only, not CHECK_STAGE=$(CHECK_STAGE))
endif
top_CHECK_DIR ?= build/g1200/fix/top
top_CHECK_RUN ?= $(CHECK_SIGNOFF)/dba_top_1200_fix
top_CHECK_NAME = dba_top_1200_fix
CHECK_DESIGN ?= designs/dba_top_1200_fix.json
CHECK_TB_CELLS ?= build/g1200/fix/src/tb/cells
CHECK_SPARES_USED = --used build/g1200/metal/top/metal_spares.txt build/g1200/fix/top/metal_spares.txt
C = build/checks/g1200-fix
CHECK_EXTRA_METAL = metal-goals
# against release 2.2's flat timing and loop slack (run r41)
METAL_GOALS = --setup 21.1 --hold 10.3 --loop-slack 58.4
endif
CHECK_RTL_DIR = $(C)/rtl
# The level settings of the grade's own build. They must override, since the levels' config.mk
# files are read after this one.
override tile_SDC = constraints/dba_tile_1200.sdc
override top_SDC = constraints/dba_top_1200.sdc
override top_MACRO_LIBS = $(SRAM_LIBS) build/g1200/tile/abstract/dba_tile_ss.lib
# The grade's tops alone carry spare cells from the flow.
CHECK_EXTRA = spare-cells $(CHECK_EXTRA_METAL)
else
$(error CHECK_TOP is flow, eco, recovered, metal, fix, g1200, g1200-metal or g1200-fix, not $(CHECK_TOP))
endif

# Parasitics of the stage: its own SPEF where the flow wrote one, else the checks extract or
# estimate theirs.
CHECK_PROPAGATED = $(if $(filter cts global_route detail_route eco final,$(CHECK_STAGE)),1,0)
tile_CHECK_SPEF ?= $(firstword $(wildcard $(tile_CHECK_DIR)/$(CHECK_STAGE).spef) $(C)/tile/parasitics.spef)
top_CHECK_SPEF ?= $(firstword $(wildcard $(top_CHECK_DIR)/$(CHECK_STAGE).spef) $(C)/top/parasitics.spef)

CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")
CHECK_RTL_CELLS = $(wildcard $(CHECK_TB_CELLS)/*.v)
CHECK_MODELS = build/checks/cells/asap7_cells.v
CHECK_CELLS = $(CHECK_MODELS) scripts/check_scan_flop.v scripts/check_clock_gate.v
CHECK_SRAMS = $(CHECK_TB_CELLS)/fakeram_256x128.v $(CHECK_TB_CELLS)/fakeram_256x64.v
CHECK_NETLISTS = $(C)/tile/netlist.v $(C)/top/netlist.v

.PHONY: own-checks scan-shift scan-shift-tile scan-shift-top reset-known reset-known-rtl reset-known-netlist
.PHONY: flat-timing loop-slack slvt-share stage-targets ir-sum checks-always own-checks-eco own-checks-recovered own-checks-metal
.PHONY: own-checks-fix own-checks-g1200 own-checks-g1200-metal own-checks-g1200-fix spare-cells metal-goals

checks-always:

# netlist with the scan ports, and parasitics
$(C)/%/views.hash: checks-always
	@test -f $($*_CHECK_DIR)/$(CHECK_STAGE).odb || { echo "FAIL no $($*_CHECK_DIR)/$(CHECK_STAGE).odb"; exit 1; }
	@scripts/stamp $@ $($*_CHECK_DIR)/$(CHECK_STAGE).odb scripts/write_views.tcl

$(C)/%/netlist.v $(C)/%/parasitics.spef: $(C)/%/views.hash
	LEVEL=$($*_TOP) LEVEL_DIR=flow/$* STAGE=views STAGE_DIR=$(C)/$* SDC=$($*_SDC) \
	MACRO_LIBS="$($*_MACRO_LIBS)" STAGE_IN=$($*_CHECK_DIR)/$(CHECK_STAGE).odb \
	NETLIST_OUT=$(C)/$*/netlist.v SPEF_OUT=$(C)/$*/parasitics.spef \
	    $(CHECK_LAYOUT) scripts/write_views.tcl > $(C)/$*/views.log 2>&1 || (tail -20 $(C)/$*/views.log; exit 1)

$(CHECK_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $@

# scan shift through every chain, the tile's chains inside the top's
$(C)/tile/chains.txt: $(C)/tile/views.hash scripts/scan_chains.tcl
	LEVEL_DIR=flow/tile STAGE_IN=$(tile_CHECK_DIR)/$(CHECK_STAGE).odb CHAINS_OUT=$@ \
	    $(CHECK_LAYOUT) scripts/scan_chains.tcl > $(C)/tile/chains.log 2>&1 || (tail -20 $(C)/tile/chains.log; exit 1)

$(C)/top/chains.txt: $(C)/top/views.hash $(C)/tile/chains.txt scripts/scan_chains.tcl
	LEVEL_DIR=flow/top STAGE_IN=$(top_CHECK_DIR)/$(CHECK_STAGE).odb THROUGH_CHAINS=$(C)/tile/chains.txt CHAINS_OUT=$@ \
	    $(CHECK_LAYOUT) scripts/scan_chains.tcl > $(C)/top/chains.log 2>&1 || (tail -20 $(C)/top/chains.log; exit 1)

scan-shift-tile: $(CHECK_CELLS) $(C)/tile/netlist.v $(C)/tile/chains.txt
	$(CHECK_SIMULATION) $(CHECK_CELLS) $(C)/tile/netlist.v scripts/scan_chain_check.sv scripts/scan_tile_tb.sv \
	    --top scan_tile_tb +chains=$(C)/tile/chains.txt > $(C)/tile/scan_shift.log 2>&1; \
	    status=$$?; grep -E '^(chain|scan|ERROR)' $(C)/tile/scan_shift.log; test $$status -eq 0

scan-shift-top: $(CHECK_CELLS) $(CHECK_NETLISTS) $(C)/top/chains.txt
	$(CHECK_SIMULATION) $(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_NETLISTS) scripts/scan_chain_check.sv scripts/scan_top_tb.sv \
	    --top scan_top_tb +chains=$(C)/top/chains.txt > $(C)/top/scan_shift.log 2>&1; \
	    status=$$?; grep -E '^(chain|scan|ERROR)' $(C)/top/scan_shift.log; test $$status -eq 0

scan-shift:
	status=0; \
	$(MAKE) --no-print-directory scan-shift-tile || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

# no control output unknown after the resets, on the RTL and on the stage's netlists
reset-known-rtl:
	@for file in $(CHECK_DESIGN) $(CHECK_RTL) $(CHECK_SRAMS); do \
	    test -f $$file || { echo "FAIL no $$file"; exit 1; }; \
	done
	@mkdir -p $(CHECK_RTL_DIR)
	$(CHECK_SIMULATION) $(CHECK_RTL) $(CHECK_RTL_CELLS) scripts/reset_known_tb.sv \
	    --top reset_known_tb +period_ns=$(CHECK_PERIOD_NS) > $(CHECK_RTL_DIR)/reset_known.log 2>&1; \
	    status=$$?; grep -E '^(checked|load_ready|scan_out|reset|ERROR|[0-9.]+ ns)' $(CHECK_RTL_DIR)/reset_known.log; test $$status -eq 0

reset-known-netlist: $(CHECK_CELLS) $(CHECK_NETLISTS)
	$(CHECK_SIMULATION) $(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_NETLISTS) scripts/reset_known_tb.sv \
	    --top reset_known_tb +period_ns=$(CHECK_PERIOD_NS) > $(C)/reset_known.log 2>&1; \
	    status=$$?; grep -E '^(checked|load_ready|scan_out|reset|ERROR|[0-9.]+ ns)' $(C)/reset_known.log; test $$status -eq 0

reset-known:
	status=0; \
	$(MAKE) --no-print-directory reset-known-rtl || status=1; \
	$(MAKE) --no-print-directory reset-known-netlist || status=1; \
	exit $$status

# flat timing of the top with all eight tiles, each mode at SS and FF
CHECK_RUNS = func_ss func_ff shift_ss shift_ff

$(C)/flat/%.txt: $(CHECK_NETLISTS) $(tile_CHECK_SPEF) $(top_CHECK_SPEF) scripts/flat_timing.tcl flow/tile/timing.tcl $(top_CHECK_SDC)
	@mkdir -p $(C)/flat
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	CORNER_LIBS="$(if $(filter %_ss,$*),$(SLOW_LIBS),$(FAST_LIBS))" SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	TILE_NETLIST=$(C)/tile/netlist.v TOP_NETLIST=$(C)/top/netlist.v TILE_SPEF=$(tile_CHECK_SPEF) TOP_SPEF=$(top_CHECK_SPEF) \
	SDC=$(top_CHECK_SDC) PROPAGATED=$(CHECK_PROPAGATED) REPORT=$(C)/flat/$*.txt \
	    $(CHECK_LAYOUT) scripts/flat_timing.tcl > $(C)/flat/$*.log 2>&1 || (rm -f $@; tail -20 $(C)/flat/$*.log; exit 1)

flat-timing: $(foreach run,$(CHECK_RUNS),$(C)/flat/$(run).txt)
	tclsh scripts/check_flat.tcl timing $^

# The loop slack of each tile instance, timed flat at SS in func mode, is handed over with the
# layout. At the final stage it takes sign-off's netlists and parasitics of both levels and
# fails where a run is missing. LOOP_SIGNOFF= takes the layout's own for both.
LOOP_SIGNOFF ?= $(filter final,$(CHECK_STAGE))
loop_run = $(if $(LOOP_SIGNOFF),$($(1)_CHECK_RUN),layout)
loop_netlist = $(if $(LOOP_SIGNOFF),$($(1)_CHECK_RUN)/layout/final.v,$(C)/$(1)/netlist.v)
loop_spef = $(if $(LOOP_SIGNOFF),$($(1)_CHECK_RUN)/parasitics/SS.spef,$($(1)_CHECK_SPEF))
LOOP_INPUTS = $(foreach level,tile top,$(call loop_netlist,$(level)) $(call loop_spef,$(level)) \
    $(if $(LOOP_SIGNOFF),$($(level)_CHECK_RUN)/report.json))

$(C)/loop/inputs.hash: checks-always $(LOOP_INPUTS)
	@scripts/stamp $@ $(LOOP_INPUTS) $(call loop_run,tile) $(call loop_run,top) \
	    $(tile_CHECK_DIR)/$(CHECK_STAGE).def $(top_CHECK_DIR)/$(CHECK_STAGE).def

$(C)/loop/func_ss.txt: $(C)/loop/inputs.hash scripts/flat_timing.tcl scripts/loop_slack.tcl flow/tile/timing.tcl $(top_CHECK_SDC)
	MODE=func CORNER=ss CORNER_LIBS="$(SLOW_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	TILE_NETLIST=$(call loop_netlist,tile) TOP_NETLIST=$(call loop_netlist,top) \
	TILE_SPEF=$(call loop_spef,tile) TOP_SPEF=$(call loop_spef,top) \
	TILE_RUN=$(call loop_run,tile) TOP_RUN=$(call loop_run,top) \
	TILE_LAYOUT=$(tile_CHECK_DIR)/$(CHECK_STAGE).def TOP_LAYOUT=$(top_CHECK_DIR)/$(CHECK_STAGE).def LOOP=1 \
	SDC=$(top_CHECK_SDC) PROPAGATED=$(CHECK_PROPAGATED) REPORT=$@ \
	    $(CHECK_LAYOUT) scripts/flat_timing.tcl > $(C)/loop/func_ss.log 2>&1 || (rm -f $@; tail -20 $(C)/loop/func_ss.log; exit 1)

# The report exists only after a pass, so that the hand-off can take no failed one. The ECO'd
# tops' are also made from here, for the hand-offs of releases 1.1 and 1.2.
$(C)/loop_slack.rpt: $(C)/loop/func_ss.txt scripts/check_flat.tcl
	@rm -f $@
	tclsh scripts/check_flat.tcl loop $< > $@.partial || { cat $@.partial; exit 1; }
	mv $@.partial $@

loop-slack: $(C)/loop_slack.rpt
	@cat $<

ifeq ($(CHECK_TOP),flow)
build/checks/eco/loop_slack.rpt build/checks/recovered/loop_slack.rpt build/checks/metal/loop_slack.rpt \
    build/checks/fix/loop_slack.rpt build/checks/g1200/loop_slack.rpt build/checks/g1200-metal/loop_slack.rpt \
    build/checks/g1200-fix/loop_slack.rpt: checks-always
	$(MAKE) --no-print-directory $@ CHECK_TOP=$(notdir $(@D)) CHECK_STAGE=final
endif

# Sign-off's outputs come only from its own runs.
$(CHECK_SIGNOFF)/% $(top_CHECK_RUN)/%:
	@echo "FAIL $@ is missing: the sign-off run of that level is absent or incomplete"; exit 1

# threshold shares, per tile and over the eight tiles and the top's own cells
slvt-share: $(CHECK_NETLISTS)
	tclsh scripts/check_slvt.tcl $(CHECK_NETLISTS)

# floorplan and scan targets of the stage
stage-targets-%:
	@test -f $($*_CHECK_DIR)/$(CHECK_STAGE).odb || { echo "FAIL no $($*_CHECK_DIR)/$(CHECK_STAGE).odb"; exit 1; }
	@mkdir -p $(C)/$*
	LEVEL=$($*_TOP) LEVEL_DIR=flow/$* SCRIPTS_DIR=scripts STAGE_IN=$($*_CHECK_DIR)/$(CHECK_STAGE).odb \
	    $(CHECK_LAYOUT) scripts/check_targets.tcl > $(C)/$*/targets.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|utilization|routing|chain|targets|Error)' $(C)/$*/targets.log; test $$status -eq 0

stage-targets:
	status=0; \
	$(MAKE) --no-print-directory stage-targets-tile || status=1; \
	$(MAKE) --no-print-directory stage-targets-top || status=1; \
	exit $$status

# static IR drop of a tile added to the top's, from the two levels' sign-off reports of the
# final layouts
ir-sum:
	tclsh scripts/check_ir_sum.tcl $(tile_CHECK_NAME) $(tile_CHECK_RUN)/report.json $(tile_CHECK_DIR)/final.def \
	    $(top_CHECK_NAME) $(top_CHECK_RUN)/report.json $(top_CHECK_DIR)/final.def

# A metal-only release's goals against its start's flat timing and loop slack (METAL_GOALS, set
# with the top): flat func setup and hold at most 1 ps lower, and the loop slack of every tile no
# lower
metal-goals: $(C)/flat/func_ss.txt $(C)/flat/func_ff.txt $(C)/loop_slack.rpt scripts/check_metal_goals.py
	python3 scripts/check_metal_goals.py --flat-ss $(C)/flat/func_ss.txt --flat-ff $(C)/flat/func_ff.txt \
	    --loop $(C)/loop_slack.rpt $(METAL_GOALS)

# the grade's spare clusters: masters, tie-offs, clock and scan chain
spare-cells:
	python3 scripts/check_spares.py --def $(top_CHECK_DIR)/$(CHECK_STAGE).def $(CHECK_SPARES_USED) \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(tile_CHECK_DIR)/abstract/dba_tile.lef

# Every check runs, so that one miss does not hide the others.
own-checks:
	status=0; \
	for check in scan-shift reset-known flat-timing loop-slack slvt-share stage-targets ir-sum $(CHECK_EXTRA); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { status=1; echo "== $$check: FAIL"; }; \
	done; \
	exit $$status

# the same checks on the ECO'd tops of releases 1.1 to 1.4, and on both levels of the grade
own-checks-eco own-checks-recovered own-checks-metal own-checks-fix own-checks-g1200 own-checks-g1200-metal \
    own-checks-g1200-fix:
	$(MAKE) --no-print-directory own-checks CHECK_TOP=$(patsubst own-checks-%,%,$@)

.DEFAULT_GOAL := $(checks_default_goal)
