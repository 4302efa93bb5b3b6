# Functional ECO of the routed top: the patched sources, their synthesis, and the ECO stage
# on the released database

ECO ?= tile_count
E = build/eco/$(ECO)
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/*.sv tb/cells/*.v tests/cases/*/* tests/*.py model/*.py))
ECO_RTL = $(patsubst %,$(E)/src/%,$(RTL))

.PHONY: eco-src eco-synth eco

# the released sources with the ECO's patches applied, in a copy
$(E)/src.hash: FORCE
	@mkdir -p $(E)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES)

$(E)/src/done: $(E)/src.hash
	rm -rf $(E)/src
	mkdir -p $(E)/src
	cp -r rtl tb tests model $(E)/src/
	for patch in $(ECO_PATCHES); do patch -d $(E)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-src: $(E)/src/done

# synthesis of the patched top, by the release's own script and settings
$(E)/synth.hash: FORCE $(E)/src/done
	@$(STAMP) $@ $(ECO_RTL) $(top_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk \
	    "$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_AIM) $(top_BLACKBOXES) $(top_RESETS)"

$(E)/synth/synth.v: $(E)/synth.hash
	@mkdir -p $(E)/synth $(E)/logs
	SYNTH_TOP=$(top_TOP) SYNTH_OUT=$(E)/synth SYNTH_SDC=$(top_SDC) \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES="$(top_BLACKBOXES)" SYNTH_RESETS="$(top_RESETS)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) \
	    $(SYNTHESIS) > $(E)/logs/synth.log 2>&1 || (tail -20 $(E)/logs/synth.log; exit 1)
	touch $@

eco-synth: $(E)/synth/synth.v

# cones of the new and changed registers, from the released and the patched netlists
$(E)/cones.hash: FORCE $(B)/top/synth/synth.v $(E)/synth/synth.v $(B)/tile/abstract/dba_tile.lef
	@$(STAMP) $@ $(B)/top/synth/synth.v $(E)/synth/synth.v flow/eco/cones.py $(B)/tile/abstract/dba_tile.lef

$(E)/cones.tcl: $(E)/cones.hash
	python3 flow/eco/cones.py --old $(B)/top/synth/synth.v --new $(E)/synth/synth.v \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(B)/tile/abstract/dba_tile.lef --lib $(SLOW_LIBS) $(SRAM_LIBS) \
	    --out $@ --report $(E)/cones.rpt

# ECO steps on the routed release 1.0 top, each with its own database. The first reads
# sign-off's parasitics of that top, and the last is the flow's own final stage (fill,
# supply connections, checks and the netlist).
ECO_STEPS = import place stitch route repair final
eco_script = $(if $(filter final,$(1)),flow/final.tcl,flow/eco/$(1).tcl)
eco_stage = $(if $(filter final,$(1)),final,eco)
ECO_SIGNOFF_TOP = $(CHECK_SIGNOFF)/dba_top
eco_previous_place = import
eco_previous_stitch = place
eco_previous_route = stitch
eco_previous_repair = route
eco_previous_final = repair
eco_database = $(if $(filter final,$(1)),final,eco_$(1))

define eco_rules
$(E)/top/$(1).hash: FORCE $(if $(filter import,$(1)),$(B)/top/final.odb $(E)/cones.tcl,$(E)/top/$(call eco_database,$(eco_previous_$(1))).odb)
	@mkdir -p $(E)/top/logs
	@$(STAMP) $$@ $(call eco_script,$(1)) flow/eco/common.tcl flow/open.tcl $(LAYOUT_HOOKS) flow/top/layers.tcl flow/top/global_route.tcl \
	    flow/top/final.tcl $(top_SDC) $(top_MACRO_LIBS) $(top_MACRO_LIBS_FAST) \
	    $(if $(filter import,$(1)),$(B)/top/final.odb $(E)/cones.tcl $(ECO_SIGNOFF_TOP)/parasitics/SS.spef $(ECO_SIGNOFF_TOP)/parasitics/FF.spef,$(E)/top/$(call eco_database,$(eco_previous_$(1))).odb)

$(E)/top/$(call eco_database,$(1)).odb: $(E)/top/$(1).hash
	LEVEL=$(top_TOP) LEVEL_DIR=flow/top STAGE=$(call eco_stage,$(1)) STAGE_DIR=$(E)/top SDC=$(top_SDC) \
	MACRO_LEFS="$(top_MACRO_LEFS)" MACRO_LIBS="$(top_MACRO_LIBS)" MACRO_LIBS_FAST="$(top_MACRO_LIBS_FAST)" \
	STAGE_IN=$(if $(filter import,$(1)),$(B)/top/final.odb,$(E)/top/$(call eco_database,$(eco_previous_$(1))).odb) \
	ECO_CONES=$(E)/cones.tcl ECO_SPEF_SS=$(ECO_SIGNOFF_TOP)/parasitics/SS.spef ECO_SPEF_FF=$(ECO_SIGNOFF_TOP)/parasitics/FF.spef \
	    $(LAYOUT) $(call eco_script,$(1)) > $(E)/top/logs/$(1).log 2>&1 || (tail -30 $(E)/top/logs/$(1).log; exit 1)
endef
$(foreach step,$(ECO_STEPS),$(eval $(call eco_rules,$(step))))

eco: $(E)/top/final.gds

# GDS of the ECO'd top, merged with the unchanged tile's as in the flow
$(E)/top/gds.hash: FORCE $(E)/top/final.odb
	@$(STAMP) $@ $(E)/top/final.odb $(E)/top/final.def flow/gds.py $(LAYER_TECH) $(top_MACRO_GDS)

$(E)/top/final.gds: $(E)/top/gds.hash
	klayout -zz -rd lyt=$(LAYER_TECH) -rd def_file=$(E)/top/final.def -rd gds_out=$@ \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(top_MACRO_LEFS))" \
	    -rd gds_files="$(CELL_GDS) $(top_MACRO_GDS)" -rd allow_empty=fakeram_ \
	    -r flow/gds.py > $(E)/top/logs/gds.log 2>&1 || (tail -20 $(E)/top/logs/gds.log; exit 1)
