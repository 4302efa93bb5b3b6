# Cozumel-DBA build: synthesis, layout stages and checks

include flow/platform.mk
include tools/tools.mk
include scripts/checks.mk

B = build/flow
RTL = $(sort $(wildcard rtl/*.v rtl/*.sv))
STAMP = scripts/stamp

export FLOW_DIR = flow
export PLATFORM_DIR TECH_LEF RC_SCRIPT THREADS
export CELL_LEFS DONT_USE_CELLS
export SLOW_LIBS FAST_LIBS RCX_RULES

.PHONY: all synth tile top timing gds handoff signoff signoff-tile signoff-top signoff-eco signoff-recovered signoff-metal pictures ci release-inputs model-check bench check-design check-targets equivalence early clean-flow FORCE
all: timing

include flow/tile/config.mk flow/top/config.mk
include flow/eco.mk
include flow/recover.mk
include flow/metal.mk
include flow/grade/grade.mk
include flow/fix.mk

# synthesis
define synth_rules
$(B)/$(1)/synth.hash: FORCE
	@$(STAMP) $$@ $(RTL) $($(1)_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk \
	    "$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_AIM) $($(1)_BLACKBOXES) $($(1)_RESETS)"

$(B)/$(1)/synth/synth.v: $(B)/$(1)/synth.hash
	@mkdir -p $(B)/$(1)/synth $(B)/$(1)/logs
	SYNTH_TOP=$($(1)_TOP) SYNTH_OUT=$(B)/$(1)/synth SYNTH_SDC=$($(1)_SDC) \
	SYNTH_RTL="$(RTL)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_RESETS="$($(1)_RESETS)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) \
	    $(SYNTHESIS) > $(B)/$(1)/logs/synth.log 2>&1 || (tail -20 $(B)/$(1)/logs/synth.log; exit 1)
	touch $$@
	python3 scripts/cell_report.py --top $($(1)_TOP) --lef $(CELL_LEFS) -- $$@ | tee $(B)/$(1)/synth/cells.rpt
endef
$(eval $(call synth_rules,tile))
$(eval $(call synth_rules,top))

# layout stages: each reads the previous database and writes its own. A level may add stages of
# its own ($(level)_stages) with their scripts and extra inputs ($(level)_script_STAGE,
# $(level)_inputs_STAGE), and may give any stage another previous one ($(level)_previous_STAGE).
STAGES = floorplan scan_swap global_place scan_stitch detail_place cts global_route detail_route final
previous_scan_swap = floorplan
previous_global_place = scan_swap
previous_scan_stitch = global_place
previous_detail_place = scan_stitch
previous_cts = detail_place
previous_global_route = cts
previous_detail_route = global_route
previous_final = detail_route
stage_previous = $(or $($(1)_previous_$(2)),$(previous_$(2)))
stage_script = $(or $($(1)_script_$(2)),flow/$(2).tcl)

define stage_rules
$(B)/$(1)/$(2).hash: FORCE $(if $(filter floorplan,$(2)),$(B)/$(1)/synth/synth.v $($(1)_MACRO_LEFS),$(B)/$(1)/$(call stage_previous,$(1),$(2)).odb)
	@$(STAMP) $$@ $(if $(filter floorplan,$(2)),$(B)/$(1)/synth/synth.v flow/$(1)/floorplan.tcl flow/plan.tcl $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS),$(B)/$(1)/$(call stage_previous,$(1),$(2)).odb $(call stage_script,$(1),$(2))) \
	    flow/open.tcl $(LAYOUT_HOOKS) flow/$(1)/layers.tcl $(wildcard flow/$(1)/$(2).tcl) $($(1)_SDC) $($(1)_MACRO_LIBS) $($(1)_MACRO_LIBS_FAST) $(GRADE_SETTINGS) $(GRADE_PINS) \
	    $($(1)_inputs_$(2))

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).hash
	@mkdir -p $(B)/$(1)/logs
	LEVEL=$($(1)_TOP) LEVEL_DIR=flow/$(1) STAGE=$(2) STAGE_DIR=$(B)/$(1) SDC=$($(1)_SDC) NETLIST=$(B)/$(1)/synth/synth.v \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" \
	$(if $(filter floorplan,$(2)),,STAGE_IN=$(B)/$(1)/$(call stage_previous,$(1),$(2)).odb) \
	    $(LAYOUT) $(if $(filter floorplan,$(2)),flow/$(1)/floorplan.tcl,$(call stage_script,$(1),$(2))) \
	    > $(B)/$(1)/logs/$(2).log 2>&1 || (tail -30 $(B)/$(1)/logs/$(2).log; exit 1)
endef
$(foreach level,tile top,$(foreach stage,$(STAGES) $($(level)_stages),$(eval $(call stage_rules,$(level),$(stage)))))

# placed timing at the slow corner
define timing_rules
$(B)/$(1)/timing.hash: FORCE $(B)/$(1)/detail_place.odb
	@$(STAMP) $$@ $(B)/$(1)/detail_place.odb flow/timing.tcl flow/open.tcl $(LAYOUT_HOOKS) flow/$(1)/layers.tcl $(wildcard flow/$(1)/timing.tcl) $($(1)_SDC) $($(1)_MACRO_LIBS) $(GRADE_SETTINGS) $(GRADE_PINS)

$(B)/$(1)/timing.rpt: $(B)/$(1)/timing.hash
	LEVEL=$($(1)_TOP) LEVEL_DIR=flow/$(1) STAGE=timing STAGE_DIR=$(B)/$(1) SDC=$($(1)_SDC) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" STAGE_IN=$(B)/$(1)/detail_place.odb \
	    $(LAYOUT) flow/timing.tcl > $(B)/$(1)/logs/timing.log 2>&1 || (tail -30 $(B)/$(1)/logs/timing.log; exit 1)
endef
$(eval $(call timing_rules,tile))
$(eval $(call timing_rules,top))

# abstract of the routed tile for the top
$(B)/tile/abstract.hash: FORCE $(B)/tile/final.odb
	@$(STAMP) $@ $(B)/tile/final.odb flow/abstract.tcl flow/open.tcl $(LAYOUT_HOOKS) flow/tile/layers.tcl $(tile_SDC) $(GRADE_SETTINGS) $(GRADE_PINS)

$(B)/tile/abstract/dba_tile.lef $(B)/tile/abstract/dba_tile_ss.lib $(B)/tile/abstract/dba_tile_tt.lib $(B)/tile/abstract/dba_tile_ff.lib &: $(B)/tile/abstract.hash
	@mkdir -p $(B)/tile/abstract
	for name in ss tt ff; do \
	    libs=$$(case $$name in ss) echo "$(SLOW_LIBS)";; tt) echo "$(TYPICAL_LIBS)";; ff) echo "$(FAST_LIBS)";; esac); \
	    LEVEL=dba_tile LEVEL_DIR=flow/tile STAGE_DIR=$(B)/tile SDC=$(tile_SDC) MACRO_LEFS= MACRO_LIBS= \
	    STAGE=abstract STAGE_IN=$(B)/tile/final.odb CORNER=$$name CORNER_LIBS="$$libs" VIEWS_DIR=$(B)/tile/abstract \
	        $(LAYOUT) flow/abstract.tcl > $(B)/tile/logs/abstract_$$name.log 2>&1 \
	        || { tail -30 $(B)/tile/logs/abstract_$$name.log; exit 1; }; \
	done

# abstract of a routed top (release 1.0's, or the ECO'd tops of 1.1 and 1.2), for the hand-off. The
# SRAMs' Liberty is typical only, so every corner reads the same SRAM view. The LEF comes out
# obstructed on every layer over the whole outline, and we then open M1 to M4 over the keep-out
# so that the SoC can place its monitor.
define top_abstract_rules
$(1)/abstract.hash: FORCE $(1)/final.odb $(B)/tile/abstract/dba_tile_ss.lib
	@$(STAMP) $$@ $(1)/final.odb $(1)/final.def flow/abstract.tcl flow/open.tcl $(LAYOUT_HOOKS) flow/top/layers.tcl $(top_SDC) \
	    $(B)/tile/abstract/dba_tile_ss.lib $(B)/tile/abstract/dba_tile_tt.lib $(B)/tile/abstract/dba_tile_ff.lib \
	    $(B)/tile/abstract/dba_tile.lef scripts/lef_keepout.py

$(1)/abstract/dba_top.lef $(1)/abstract/dba_top_ss.lib $(1)/abstract/dba_top_tt.lib $(1)/abstract/dba_top_ff.lib &: $(1)/abstract.hash
	@mkdir -p $(1)/abstract $(1)/logs
	for name in ss tt ff; do \
	    libs=$$$$(case $$$$name in ss) echo "$(SLOW_LIBS)";; tt) echo "$(TYPICAL_LIBS)";; ff) echo "$(FAST_LIBS)";; esac); \
	    LEVEL=dba_top LEVEL_DIR=flow/top STAGE_DIR=$(1) SDC=$(top_SDC) MACRO_LEFS="$(top_MACRO_LEFS)" MACRO_LIBS= \
	    STAGE=abstract STAGE_IN=$(1)/final.odb CORNER=$$$$name CORNER_LIBS="$$$$libs" \
	    CORNER_MACRO_LIBS="$(SRAM_LIBS) $(B)/tile/abstract/dba_tile_$$$$name.lib" VIEWS_DIR=$(1)/abstract \
	        $(LAYOUT) flow/abstract.tcl > $(1)/logs/abstract_$$$$name.log 2>&1 \
	        || { tail -30 $(1)/logs/abstract_$$$$name.log; exit 1; }; \
	done
	python3 scripts/lef_keepout.py --def $(1)/final.def --tech $(TECH_LEF) --lef $(1)/abstract/dba_top.lef \
	    $(CELL_LEFS) $(top_MACRO_LEFS) || { rm -f $(1)/abstract/dba_top.lef; exit 1; }
endef
$(eval $(call top_abstract_rules,$(B)/top))
$(eval $(call top_abstract_rules,$(E)/top))
$(eval $(call top_abstract_rules,$(RC)/top))
$(eval $(call top_abstract_rules,$(MT)))
$(eval $(call top_abstract_rules,$(GMT)))
$(eval $(call top_abstract_rules,$(FX)/top))
$(eval $(call top_abstract_rules,$(GX)/top))

# Hand-off set: every view of both levels as sign-off judged them, the loop-slack report and a
# manifest. It takes the GDS and the sign-off runs as they stand and remakes neither, and the
# manifest fails where a run is missing, incomplete or of other files. Netlist and SPEF are
# the sign-off run's own. The level's SDC needs the sign-off command's helper for its port
# budgets, so each mode at each corner is also written out as the timing session applied it.
# The release's top is release 1.4's, the metal-only fixes of release 1.3's top, which also hands
# over its list of spare cells, each used or free. make handoff-1.3 gives release 1.3's set, and
# HANDOFF_TOP=build/eco/recovery/top HANDOFF_TOP_RUN=dba_top_recovered
# HANDOFF_LOOP=build/checks/recovered/loop_slack.rpt gives release 1.2's,
# HANDOFF_TOP=build/eco/tile_count/top HANDOFF_TOP_RUN=dba_top_eco
# HANDOFF_LOOP=build/checks/eco/loop_slack.rpt release 1.1's, and HANDOFF_TOP=build/flow/top
# HANDOFF_TOP_RUN=dba_top HANDOFF_LOOP=build/checks/final/loop_slack.rpt release 1.0's.
H = build/handoff
HANDOFF_TILE_RUN = dba_tile
HANDOFF_TOP = $(FX)/top
HANDOFF_TOP_RUN = dba_top_fix
HANDOFF_LOOP = build/checks/fix/loop_slack.rpt
HANDOFF_EXTRA = $(if $(filter $(RC)/top,$(HANDOFF_TOP)),dba_top_spares.txt=$(RC)/top/spares.txt) \
    $(if $(filter $(MT),$(HANDOFF_TOP)),dba_top_spares.txt=$(MT)/spares.txt) \
    $(if $(filter $(FX)/top,$(HANDOFF_TOP)),dba_top_spares.txt=$(FX)/top/spares.txt)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
signoff_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
# arguments: level, layout folder, sign-off run, SDC
handoff_level = $(1).gds=$(2)/final.gds $(1).lef=$(2)/abstract/$(1).lef $(1).v=$(CHECK_SIGNOFF)/$(3)/layout/final.v \
    $(1).sdc=$(4) \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=$(2)/abstract/$(1)_$(corner).lib \
        $(1)_$(corner).spef=$(CHECK_SIGNOFF)/$(3)/parasitics/$(call signoff_corner,$(corner)).spef)
HANDOFF_COPIES = $(call handoff_level,dba_top,$(HANDOFF_TOP),$(HANDOFF_TOP_RUN),$(top_SDC)) \
    $(call handoff_level,dba_tile,$(B)/tile,$(HANDOFF_TILE_RUN),$(tile_SDC)) loop_slack.rpt=$(HANDOFF_LOOP) $(HANDOFF_EXTRA)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    dba_top_$(mode)_$(corner).sdc=$(top_SDC) dba_tile_$(mode)_$(corner).sdc=$(tile_SDC)))

# Written in one session from the hand-off's own views, then read back in a fresh one that
# must time the same worst slacks. Arguments: level, its SDC, macro LEFs, macro Liberty.
handoff_sdc = for role in write check; do \
	    LEVEL=$(1) SDC=$(2) MACRO_LEFS="$(3)" MACRO_LIBS="$(4)" MODE=$$mode CORNER=$$upper CORNER_LIBS="$$libs" \
	    NETLIST=$(H)/$(1).v SPEF=$(H)/$(1)_$$corner.spef SDC_OUT=$(H)/$(1)_$${mode}_$$corner.sdc \
	    RECORD=$(H)/logs/$(1)_$${mode}_$$corner.txt ROLE=$$role \
	        $(LAYOUT) scripts/write_sdc_views.tcl > $(H)/logs/$(1)_$${mode}_$${corner}_$$role.log 2>&1 \
	        || { tail -20 $(H)/logs/$(1)_$${mode}_$${corner}_$$role.log; exit 1; }; \
	done

handoff: $(HANDOFF_TOP)/abstract/dba_top.lef $(B)/tile/abstract/dba_tile.lef $(HANDOFF_LOOP) \
    $(if $(filter $(MT),$(HANDOFF_TOP)),$(MT)/spares.txt) $(if $(filter $(FX)/top,$(HANDOFF_TOP)),$(FX)/top/spares.txt) \
    $(foreach run,$(HANDOFF_TOP_RUN) $(HANDOFF_TILE_RUN),$(addprefix $(CHECK_SIGNOFF)/$(run)/,report.json layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef))
	@test "$(CHECK_STAGE)" = final || { echo "FAIL the hand-off takes the final layout, not CHECK_STAGE=$(CHECK_STAGE)"; exit 1; }
	@for layout in $(HANDOFF_TOP) $(B)/tile; do \
	    test -f $$layout/final.gds || { echo "FAIL no $$layout/final.gds: make the layout, then sign the level off"; exit 1; }; \
	done
	rm -rf $(H)
	mkdir -p $(H)/logs
	for pair in $(HANDOFF_COPIES); do cp $${pair#*=} $(H)/$${pair%%=*} || exit 1; done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    libs=$$(case $$corner in ss) echo "$(SLOW_LIBS)";; tt) echo "$(TYPICAL_LIBS)";; ff) echo "$(FAST_LIBS)";; esac); \
	    $(call handoff_sdc,dba_top,$(top_SDC),$(SRAM_LEFS) $(H)/dba_tile.lef,$(SRAM_LIBS) $(H)/dba_tile_$$corner.lib); \
	    $(call handoff_sdc,dba_tile,$(tile_SDC),,); \
	done; done
	python3 scripts/write_manifest.py --out $(H) --signoff $(CHECK_SIGNOFF) --run dba_top=$(HANDOFF_TOP_RUN) \
	    --run dba_tile=$(HANDOFF_TILE_RUN) $(if $(HANDOFF_GRADE),--grade "$(HANDOFF_GRADE)") \
	    --document specification doc/plan.rst --document interface doc/interface.rst --document model model/dba_model.py \
	    $(HANDOFF_COPIES) $(HANDOFF_SDCS) > $(H)/manifest.txt.partial
	mv $(H)/manifest.txt.partial $(H)/manifest.txt
	ls -l $(H)

# release 1.3's set, from its own sign-off run
.PHONY: handoff-1.3
handoff-1.3:
	$(MAKE) --no-print-directory handoff H=build/handoff-1.3 HANDOFF_TOP=$(MT) HANDOFF_TOP_RUN=dba_top_metal \
	    HANDOFF_LOOP=build/checks/metal/loop_slack.rpt

# GDS of each routed level, merged by KLayout with the platform's layer map; the fakerams
# have no layout and stay as outlines
define gds_rules
$(B)/$(1)/gds.hash: FORCE $(B)/$(1)/final.odb
	@$(STAMP) $$@ $(B)/$(1)/final.odb $(B)/$(1)/final.def flow/gds.py $(LAYER_TECH) $($(1)_MACRO_GDS)

$(B)/$(1)/final.gds: $(B)/$(1)/gds.hash
	klayout -zz -rd lyt=$(LAYER_TECH) -rd def_file=$(B)/$(1)/final.def -rd gds_out=$$@ \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS))" \
	    -rd gds_files="$(CELL_GDS) $($(1)_MACRO_GDS)" -rd allow_empty=fakeram_ \
	    -r flow/gds.py > $(B)/$(1)/logs/gds.log 2>&1 || (tail -20 $(B)/$(1)/logs/gds.log; exit 1)
endef
$(eval $(call gds_rules,tile))
$(eval $(call gds_rules,top))

gds: $(B)/tile/final.gds $(B)/top/final.gds

# Supply feed points under the SoC's bumps, for [power] sources in signoff/dba_top.toml
$(B)/top/bumps.toml: $(B)/top/final.odb flow/bumps.tcl
	STAGE_IN=$(B)/top/final.odb BUMPS_OUT=$@ $(LAYOUT) flow/bumps.tcl > $(B)/top/logs/bumps.log 2>&1 \
	    || (tail -20 $(B)/top/logs/bumps.log; exit 1)

# pictures of the placed levels, by OpenROAD's own viewer
$(B)/%/detail_place.png: $(B)/%/detail_place.odb
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(B)/$*/detail_place.def PICTURE=$@ PICTURE_WIDTH=1200 MACRO_LEFS="$($*_MACRO_LEFS)" \
	    openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(B)/$*/logs/picture.log 2>&1 \
	    || (tail -20 $(B)/$*/logs/picture.log; exit 1)

pictures: $(B)/tile/detail_place.png $(B)/top/detail_place.png

# the README's pictures of the routed levels, signal layers only (no M1 rails, no M8 and M9 mesh),
# committed
define final_picture_rules
doc/images/dba_$(1)_final.png: $(B)/$(1)/final.odb flow/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(B)/$(1)/final.def PICTURE=$$@ PICTURE_WIDTH=640 \
	PICTURE_HIDE="M1 M8 M9 V7 V8" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	    openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(B)/$(1)/logs/final_picture.log 2>&1 \
	    || (tail -20 $(B)/$(1)/logs/final_picture.log; exit 1)
endef
$(eval $(call final_picture_rules,tile))
$(eval $(call final_picture_rules,top))

# floorplan of the routed top for the README, generated by scripts/floorplan_picture.py and
# committed
.PHONY: floorplan-picture
floorplan-picture: doc/images/dba_top_floorplan.png

doc/images/dba_top_floorplan.png: $(B)/top/final.odb scripts/floorplan_picture.py flow/top/floorplan.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_file=$(B)/top/final.def -rd stamp=$(B)/top/final.hash \
	    -rd lefs="$(CELL_LEFS) $(top_MACRO_LEFS)" -rd floorplan=flow/top/floorplan.tcl -rd picture=$@ \
	    -r scripts/floorplan_picture.py

synth: $(B)/tile/synth/synth.v $(B)/top/synth/synth.v
tile: $(B)/tile/timing.rpt
top: $(B)/top/timing.rpt
timing: tile top

FORCE:

clean-flow:
	rm -rf $(B) build/eco $(G)

# equivalence of the placed tile with the RTL, scan enable low
$(B)/tile/netlist.hash: FORCE $(B)/tile/detail_place.odb
	@$(STAMP) $@ $(B)/tile/detail_place.odb flow/write_netlist.tcl flow/open.tcl $(LAYOUT_HOOKS) flow/tile/layers.tcl

$(B)/tile/netlist.v: $(B)/tile/netlist.hash
	LEVEL=dba_tile LEVEL_DIR=flow/tile STAGE=netlist STAGE_DIR=$(B)/tile SDC=$(tile_SDC) MACRO_LEFS= MACRO_LIBS= \
	STAGE_IN=$(B)/tile/detail_place.odb NETLIST_OUT=$@ \
	    $(LAYOUT) flow/write_netlist.tcl > $(B)/tile/logs/netlist.log 2>&1 || (tail -30 $(B)/tile/logs/netlist.log; exit 1)

equivalence: $(B)/tile/netlist.v
	$(EQUIVALENCE) dba_tile $(B)/tile/equivalence $(B)/tile/netlist.v $(B)/tile/synth/stages "$(SLOW_LIBS)" $(RTL)

# design and target checks on the placed levels
define check_rules
check-design-$(1): $(B)/$(1)/detail_place.odb
	LEVEL=$($(1)_TOP) LEVEL_DIR=flow/$(1) SDC=$($(1)_SDC) MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	STAGE_IN=$(B)/$(1)/detail_place.odb $(LAYOUT) flow/check_design.tcl > $(B)/$(1)/logs/check_design.log 2>&1; \
	    status=$$$$?; grep -E '^(FAIL|design checks)' $(B)/$(1)/logs/check_design.log; exit $$$$status

check-targets-$(1): $(B)/$(1)/detail_place.odb
	LEVEL=$($(1)_TOP) LEVEL_DIR=flow/$(1) SCRIPTS_DIR=scripts STAGE_IN=$(B)/$(1)/detail_place.odb \
	    $(LAYOUT) scripts/check_targets.tcl > $(B)/$(1)/logs/check_targets.log 2>&1; \
	    status=$$$$?; grep -E '^(FAIL|utilization|chain|targets)' $(B)/$(1)/logs/check_targets.log; exit $$$$status
endef
$(eval $(call check_rules,tile))
$(eval $(call check_rules,top))
check-design: check-design-tile check-design-top
check-targets: check-targets-tile check-targets-top

# sign-off: the bench and the early constraint checks on the placed layouts
SIGNOFF_OUT = build/signoff-ci

# The recovered top shares the bench of release 1.1, so only its lock and design checks run here.
# The second mutant draw of the 1.3 bench (seed 7) takes about seven minutes more, so it runs in
# make signoff (mutants-seed7) and not here.
bench: eco-src metal-src
	status=0; \
	signoff run signoff/dba_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench || status=1; \
	signoff run signoff/dba_tile.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench_tile || status=1; \
	signoff run signoff/dba_top_eco.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench_eco || status=1; \
	signoff run signoff/dba_top_recovered.toml --only lock,design -j 8 --out $(SIGNOFF_OUT)/lock_recovered || status=1; \
	signoff run signoff/dba_top_metal.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench_metal || status=1; \
	exit $$status

.PHONY: mutants-seed7
mutants-seed7: metal-src
	signoff run signoff/dba_top_metal.toml --only design,mutants --seed 7 -j 8 --out $(SIGNOFF_OUT)/mutants_metal_seed7

early: $(B)/tile/detail_place.odb $(B)/top/detail_place.odb
	signoff run signoff/dba_tile.toml --early $(B)/tile/detail_place.def -j 4 --out $(SIGNOFF_OUT)/early_tile
	signoff run signoff/dba_top.toml --early $(B)/top/detail_place.def -j 4 --out $(SIGNOFF_OUT)/early_top

# Whole sign-off of every level from a clean build, one run at a time, then the project's
# own checks and the hand-off set
signoff-tile: $(B)/tile/final.gds
	signoff run signoff/dba_tile.toml -j 8

signoff-top: $(B)/top/final.gds
	signoff run signoff/dba_top.toml -j 8

# Release 1.1 is the ECO'd top, made from release 1.0's routed top and its sign-off
# parasitics, so 1.0 is signed off first.
signoff-eco: $(E)/top/final.gds
	signoff run signoff/dba_top_eco.toml -j 8

# Release 1.2 is recovered from the routed 1.1 top and its sign-off parasitics, so 1.1 is
# signed off first.
signoff-recovered: $(RC)/top/final.gds
	signoff run signoff/dba_top_recovered.toml -j 8

# Release 1.3 changes metal alone on the recovered top, after 1.2 is signed off.
signoff-metal: $(MT)/final.gds $(M)/synth/synth.v
	signoff run signoff/dba_top_metal.toml -j 8

# The grade of release 2.0 follows release 1.3's steps, from its own sources and build folder.
SIGNOFF_STEPS = signoff-tile signoff-top eco signoff-eco recover signoff-recovered metal signoff-metal signoff-top-fix \
    mutants-seed7 own-checks own-checks-eco own-checks-recovered own-checks-metal own-checks-fix \
    grade-gds signoff-tile-1200 signoff-top-1200 own-checks-g1200 command-sweep signoff-top-1200-metal own-checks-g1200-metal \
    signoff-top-1200-fix own-checks-g1200-fix kernel-boot-sweep handoff grade-handoff

# Every step runs, so that one failure does not hide the others. The last line names each failed step;
# README.rst, section Open items, lists those that are known misses, with their figures.
signoff: clean-flow
	$(MAKE) gds
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) $$step || { failed="$$failed $$step"; echo "== $$step: FAIL"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL, failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: pass, every step"

# the model's own tests, and the committed cases against a fresh run of their generator
model-check:
	cd model && python3 -m unittest test_model
	rm -rf $(B)/cases && mkdir -p $(B)/cases && cp -r model tests $(B)/cases/
	cd $(B)/cases && python3 tests/gen_cases.py > /dev/null
	diff -r tests/cases $(B)/cases/tests/cases
	cd $(B)/cases && python3 tests/tile/gen_tile_vectors.py > /dev/null
	diff -r tests/tile $(B)/cases/tests/tile

# The inputs of releases 1.0 to 1.3 against release 1.3's commit. Those that the grade shares
# are judged by a rebuild of release 1.0 in a folder of its own instead.
release-inputs:
	python3 scripts/release_inputs.py --check

# CI follows the grade. Releases 1.4 and 2.3 have one RTL and one bench, so the bench check runs on
# release 2.3's top, and the new tests and both releases' twelve runs run in the kernel-boot sweep.
# Every step runs, so that one failure does not hide the others, and any failure fails ci.
ci:
	status=0; \
	$(MAKE) model-check || status=1; \
	$(MAKE) metal-cases || status=1; \
	$(MAKE) release-inputs || status=1; \
	$(MAKE) fix-bench || status=1; \
	$(MAKE) kernel-boot-sweep || status=1; \
	$(MAKE) clear-sweep || status=1; \
	$(MAKE) grade-ring-bound || status=1; \
	$(MAKE) grade-check-design-tile || status=1; \
	$(MAKE) grade-equivalence || status=1; \
	$(MAKE) grade-tile grade-top || status=1; \
	$(MAKE) grade-check-design-top || status=1; \
	$(MAKE) grade-check-targets || status=1; \
	$(MAKE) grade-early || status=1; \
	exit $$status
