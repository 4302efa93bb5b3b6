# Area and power recovery of the routed release 1.1 top, with spare cells: a second ECO, one
# script and one database a step

RC = build/eco/recovery
RF = $(RC)/flat_size
RECOVER_START = $(E)/top/final.odb
RECOVER_SIGNOFF_TOP = $(CHECK_SIGNOFF)/dba_top_eco
RECOVER_STEPS = order hold size spares repair final
recover_script = $(if $(filter final,$(1)),flow/final.tcl,flow/recover/$(1).tcl)
recover_stage = $(if $(filter final,$(1)),final,eco)
recover_database = $(if $(filter final,$(1)),final,recover_$(1))
recover_previous_hold = order
recover_previous_size = hold
recover_previous_spares = size
recover_previous_repair = spares
recover_previous_final = repair
recover_input = $(if $(filter order trial,$(1)),$(RECOVER_START),$(RC)/top/$(call recover_database,$(recover_previous_$(1))).odb)

.PHONY: recover recover-trial

RECOVER_SETTINGS = flow/recover/common.tcl flow/eco/common.tcl flow/open.tcl $(LAYOUT_HOOKS) flow/top/layers.tcl \
    flow/top/global_route.tcl flow/top/final.tcl $(top_SDC) $(top_MACRO_LIBS) $(top_MACRO_LIBS_FAST)

# The trial and the first step read sign-off's parasitics of the 1.1 top.
define recover_rules
$(RC)/top/$(1).hash: FORCE $(call recover_input,$(1)) $(if $(filter spares,$(1)),$(RF)/pass)
	@mkdir -p $(RC)/top/logs
	@$(STAMP) $$@ $(call recover_script,$(1)) $(RECOVER_SETTINGS) $(call recover_input,$(1)) \
	    $(if $(filter order trial,$(1)),$(RECOVER_SIGNOFF_TOP)/parasitics/SS.spef $(RECOVER_SIGNOFF_TOP)/parasitics/FF.spef)

$(RC)/top/$(if $(filter trial,$(1)),trial.rpt,$(call recover_database,$(1)).odb): $(RC)/top/$(1).hash
	LEVEL=$(top_TOP) LEVEL_DIR=flow/top STAGE=$(call recover_stage,$(1)) STAGE_DIR=$(RC)/top SDC=$(top_SDC) \
	MACRO_LEFS="$(top_MACRO_LEFS)" MACRO_LIBS="$(top_MACRO_LIBS)" MACRO_LIBS_FAST="$(top_MACRO_LIBS_FAST)" \
	STAGE_IN=$(call recover_input,$(1)) \
	ECO_SPEF_SS=$(RECOVER_SIGNOFF_TOP)/parasitics/SS.spef ECO_SPEF_FF=$(RECOVER_SIGNOFF_TOP)/parasitics/FF.spef \
	    $(LAYOUT) $(call recover_script,$(1)) > $(RC)/top/logs/$(1).log 2>&1 || (tail -30 $(RC)/top/logs/$(1).log; exit 1)
endef
$(foreach step,trial $(RECOVER_STEPS),$(eval $(call recover_rules,$(step))))

recover-trial: $(RC)/top/trial.rpt
recover: $(RC)/top/final.gds

# GDS of the recovered top, merged with the unchanged tile's as in the flow
$(RC)/top/gds.hash: FORCE $(RC)/top/final.odb
	@$(STAMP) $@ $(RC)/top/final.odb $(RC)/top/final.def flow/gds.py $(LAYER_TECH) $(top_MACRO_GDS)

$(RC)/top/final.gds: $(RC)/top/gds.hash
	klayout -zz -rd lyt=$(LAYER_TECH) -rd def_file=$(RC)/top/final.def -rd gds_out=$@ \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(top_MACRO_LEFS))" \
	    -rd gds_files="$(CELL_GDS) $(top_MACRO_GDS)" -rd allow_empty=fakeram_ \
	    -r flow/gds.py > $(RC)/top/logs/gds.log 2>&1 || (tail -20 $(RC)/top/logs/gds.log; exit 1)

# Flat timing of the whole hierarchy after the sizes step, in func at SS, with the tile's final
# views: the top alone reads paths through tile pins too kindly to judge them. The new scan hops
# wait for the repair step for their hold buffers, and the SI pins' hold checks stay in func
# mode, so hold is judged at the end only.
$(RF)/top/netlist.v: $(RC)/top/recover_size.odb scripts/write_views.tcl
	@mkdir -p $(RF)/top
	LEVEL=$(top_TOP) LEVEL_DIR=flow/top STAGE=views STAGE_DIR=$(RF)/top SDC=$(top_SDC) \
	MACRO_LIBS="$(top_MACRO_LIBS)" STAGE_IN=$(RC)/top/recover_size.odb \
	NETLIST_OUT=$@ SPEF_OUT=$(RF)/top/parasitics.spef \
	    $(CHECK_LAYOUT) scripts/write_views.tcl > $(RF)/top/views.log 2>&1 || (rm -f $@; tail -20 $(RF)/top/views.log; exit 1)

$(RF)/func_%.txt: $(RF)/top/netlist.v $(C)/tile/netlist.v $(tile_CHECK_SPEF) scripts/flat_timing.tcl flow/tile/timing.tcl $(top_SDC)
	MODE=func CORNER=$* CORNER_LIBS="$(if $(filter ss,$*),$(SLOW_LIBS),$(FAST_LIBS))" SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	TILE_NETLIST=$(C)/tile/netlist.v TOP_NETLIST=$(RF)/top/netlist.v TILE_SPEF=$(tile_CHECK_SPEF) TOP_SPEF=$(RF)/top/parasitics.spef \
	SDC=$(top_SDC) PROPAGATED=1 REPORT=$@ \
	    $(CHECK_LAYOUT) scripts/flat_timing.tcl > $(RF)/func_$*.log 2>&1 || (rm -f $@; tail -20 $(RF)/func_$*.log; exit 1)

$(RF)/pass: $(RF)/func_ss.txt scripts/check_flat.tcl
	tclsh scripts/check_flat.tcl timing $(RF)/func_ss.txt
	touch $@

.PHONY: recover-flat-size
recover-flat-size: $(RF)/pass

# the spare list comes with the spares step's database
$(RC)/top/spares.txt: $(RC)/top/recover_spares.odb
	@test -f $@ || { echo "FAIL the spares step wrote no $@"; exit 1; }
