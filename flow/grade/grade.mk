# Release 2.0, the 1.2 GHz grade: the sources of release 1.3, built again by the flow of
# release 1.x with the grade's constraints and settings

G = build/g1200
GRADE_PATCHES = $(METAL_PATCHES)
GRADE_RTL = $(patsubst %,$(G)/src/%,$(RTL))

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

# Every flow target of release 1.x, made for the grade in its own folder: make grade-tile,
# grade-top, grade-gds, grade-equivalence and so on.
GRADE_MAKE = GRADE_SETTINGS=flow/grade/settings.tcl $(MAKE) --no-print-directory B=$(G) RTL="$(GRADE_RTL)" \
    GRADE_PINS=flow/grade/top_pins.txt tile_SDC=constraints/dba_tile_1200.sdc top_SDC=constraints/dba_top_1200.sdc

grade-%: $(G)/src/done
	$(GRADE_MAKE) $*

# The grade's hand-off set, beside release 1.3's, from its own sign-off runs
.PHONY: grade-handoff
grade-handoff: $(G)/src/done
	$(GRADE_MAKE) handoff H=build/handoff-1200 HANDOFF_TOP=$(G)/top HANDOFF_TOP_RUN=dba_top_1200 \
	    HANDOFF_TILE_RUN=dba_tile_1200 HANDOFF_LOOP=build/checks/g1200/loop_slack.rpt \
	    HANDOFF_GRADE="1.2 GHz, clk at 833 ps (release 2.0)"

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
include flow/grade/signoff.mk
