# Releases 1.4 and 2.3: the kernel record waits on the weight banks alone, and the configuration
# request is cut by the ring reset input, each metal-only on the spare cells of the routed tops
# of releases 1.3 and 2.2. Release 1.4 also takes release 2.2's command fix, on a spare flop of
# ungated clk.

FIX_PATCHES = eco/kernel_boot/rtl.patch eco/kernel_boot/tb.patch
FX = build/eco/fix

# release 1.4 on release 1.3's top, with the grade's bench patches, which serve both clocks
FX_PATCHES = $(METAL_PATCHES) eco/clear_sweep/tb.patch eco/command_once/rtl.patch eco/command_once/tb.patch $(FIX_PATCHES)
FX_SDC = $(top_SDC)
FX_START = $(MT)/final.odb
FX_SIGNOFF_TOP = $(CHECK_SIGNOFF)/dba_top_metal
FX_MACRO_LEFS = $(top_MACRO_LEFS)
FX_MACRO_GDS = $(top_MACRO_GDS)
FX_SETTINGS = flow/fix/common.tcl flow/grade/metal/common.tcl $(METAL_SETTINGS)
FX_ENV = LEVEL=$(top_TOP) LEVEL_DIR=flow/top STAGE_DIR=$(FX)/top SDC=$(top_SDC) FIX_COMMAND=1 \
    MACRO_LEFS="$(top_MACRO_LEFS)" MACRO_LIBS="$(top_MACRO_LIBS)" MACRO_LIBS_FAST="$(top_MACRO_LIBS_FAST)"

# release 2.3 on release 2.2's top
GX_PATCHES = $(GM_PATCHES) $(FIX_PATCHES)
GX_SDC = $(GM_SDC)
GX_START = $(GMT)/final.odb
GX_SIGNOFF_TOP = $(CHECK_SIGNOFF)/dba_top_1200_metal
GX_MACRO_LEFS = $(GM_MACRO_LEFS)
GX_MACRO_GDS = $(G)/tile/final.gds
GX_SETTINGS = flow/fix/common.tcl $(GM_SETTINGS)
GX_ENV = GRADE_SETTINGS=flow/grade/settings.tcl LEVEL=$(top_TOP) LEVEL_DIR=flow/top STAGE_DIR=$(GX)/top SDC=$(GM_SDC) \
    FIX_COMMAND=0 MACRO_LEFS="$(GM_MACRO_LEFS)" MACRO_LIBS="$(GM_MACRO_LIBS)" MACRO_LIBS_FAST="$(GM_MACRO_LIBS_FAST)"

# Arguments: the release's prefix (FX or GX) and its make target. Sources, synthesis for the
# equivalence check, and the metal-only steps of release 2.2 with the fixes' own mapping.
define fix_rules
$$($(1))/src.hash: FORCE
	@mkdir -p $$($(1))
	@$$(STAMP) $$@ $$($(1)_PATCHES) $$(ECO_SOURCES) $$(wildcard eco/count_clear/tests/* eco/count_clear/tests/*/*)

$$($(1))/src/done: $$($(1))/src.hash
	rm -rf $$($(1))/src
	mkdir -p $$($(1))/src
	cp -r rtl tb tests model $$($(1))/src/
	for patch in $$($(1)_PATCHES); do patch -d $$($(1))/src -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

$$($(1))/synth.hash: FORCE $$($(1))/src/done
	@$$(STAMP) $$@ $$(patsubst %,$$($(1))/src/%,$$(RTL)) $$($(1)_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk \
	    "$$(DONT_USE_CELLS) $$(SYNTH_EFFORT) $$(SYNTH_LEAK_PRICE) $$(SYNTH_AIM) $$(top_BLACKBOXES) $$(top_RESETS)"

$$($(1))/synth/synth.v: $$($(1))/synth.hash
	@mkdir -p $$($(1))/synth $$($(1))/logs
	SYNTH_TOP=$$(top_TOP) SYNTH_OUT=$$($(1))/synth SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_RTL="$$(patsubst %,$$($(1))/src/%,$$(RTL))" SYNTH_BLACKBOXES="$$(top_BLACKBOXES)" SYNTH_RESETS="$$(top_RESETS)" \
	SYNTH_LIBS="$$(SLOW_LIBS) $$(SRAM_LIBS)" SYNTH_DONT_USE="$$(DONT_USE_CELLS)" SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$$(SYNTH_LEAK_PRICE) SYNTH_AIM=$$(SYNTH_AIM) \
	    $$(SYNTHESIS) > $$($(1))/logs/synth.log 2>&1 || (tail -20 $$($(1))/logs/synth.log; exit 1)
	touch $$@

$$($(1))/top/trial.hash: FORCE $$($(1)_START)
	@mkdir -p $$($(1))/top/logs
	@$$(STAMP) $$@ flow/fix/trial.tcl $$($(1)_SETTINGS) $$($(1)_START) \
	    $$($(1)_SIGNOFF_TOP)/parasitics/SS.spef $$($(1)_SIGNOFF_TOP)/parasitics/FF.spef

$$($(1))/top/trial_func.rpt $$($(1))/top/trial_shift.rpt &: $$($(1))/top/trial.hash
	for mode in func shift; do \
	    $$($(1)_ENV) STAGE=eco STAGE_IN=$$($(1)_START) SIGNOFF_MODE=$$$$mode \
	    ECO_SPEF_SS=$$($(1)_SIGNOFF_TOP)/parasitics/SS.spef ECO_SPEF_FF=$$($(1)_SIGNOFF_TOP)/parasitics/FF.spef \
	        $$(LAYOUT) flow/fix/trial.tcl > $$($(1))/top/logs/trial_$$$$mode.log 2>&1 \
	        || { tail -30 $$($(1))/top/logs/trial_$$$$mode.log; exit 1; }; \
	done

$$($(1))/top/rewire.hash: FORCE $$($(1)_START)
	@mkdir -p $$($(1))/top/logs
	@$$(STAMP) $$@ flow/fix/rewire.tcl $$($(1)_SETTINGS) $$($(1)_START)

$$($(1))/top/metal_rewire.def: $$($(1))/top/rewire.hash
	$$($(1)_ENV) STAGE=eco STAGE_IN=$$($(1)_START) \
	    $$(LAYOUT) flow/fix/rewire.tcl > $$($(1))/top/logs/rewire.log 2>&1 || { tail -30 $$($(1))/top/logs/rewire.log; exit 1; }

$$($(1))/top/route.hash: FORCE $$($(1))/top/metal_rewire.def
	@$$(STAMP) $$@ flow/metal/route.tcl flow/metal/splice.py $$($(1)_SETTINGS) $$($(1))/top/metal_rewire.def $$($(1))/top/metal_changed.txt

$$($(1))/top/metal_route.def: $$($(1))/top/route.hash
	$$($(1)_ENV) STAGE=metal_route \
	    $$(LAYOUT) flow/metal/route.tcl > $$($(1))/top/logs/route.log 2>&1 || { tail -30 $$($(1))/top/logs/route.log; exit 1; }
	@if [ -s $$($(1))/top/metal_route_drc.rpt ]; then echo "FAIL the router left violations: $$($(1))/top/metal_route_drc.rpt"; exit 1; fi
	python3 flow/metal/splice.py --rewired $$($(1))/top/metal_rewire.def --routed $$($(1))/top/metal_scratch.def \
	    --nets $$($(1))/top/metal_changed.txt --out $$@

$$($(1))/top/final.hash: FORCE $$($(1))/top/metal_route.def
	@$$(STAMP) $$@ flow/metal/final.tcl $$($(1)_SETTINGS) $$($(1))/top/metal_route.def

$$($(1))/top/final.odb $$($(1))/top/final.def &: $$($(1))/top/final.hash
	$$($(1)_ENV) STAGE=metal_final \
	    $$(LAYOUT) flow/metal/final.tcl > $$($(1))/top/logs/final.log 2>&1 || { tail -30 $$($(1))/top/logs/final.log; exit 1; }
	@if [ -s $$($(1))/top/metal_antennas.rpt ]; then echo "FAIL antenna violations: $$($(1))/top/metal_antennas.rpt"; exit 1; fi

$$($(1))/top/timing.hash: FORCE $$($(1))/top/final.odb
	@$$(STAMP) $$@ flow/metal/timing.tcl $$($(1)_SETTINGS) $$($(1))/top/final.odb $$($(1))/top/metal_endpoints.txt

$$($(1))/top/metal_timing_func.rpt $$($(1))/top/metal_timing_shift.rpt &: $$($(1))/top/timing.hash
	for mode in func shift; do \
	    $$($(1)_ENV) STAGE=eco STAGE_IN=$$($(1))/top/final.odb SIGNOFF_MODE=$$$$mode \
	        $$(LAYOUT) flow/metal/timing.tcl > $$($(1))/top/logs/timing_$$$$mode.log 2>&1 \
	        || { tail -30 $$($(1))/top/logs/timing_$$$$mode.log; exit 1; }; \
	done

$$($(1))/top/gds.hash: FORCE $$($(1))/top/final.odb
	@$$(STAMP) $$@ $$($(1))/top/final.odb $$($(1))/top/final.def flow/gds.py $$(LAYER_TECH) $$($(1)_MACRO_GDS)

$$($(1))/top/final.gds: $$($(1))/top/gds.hash
	klayout -zz -rd lyt=$$(LAYER_TECH) -rd def_file=$$($(1))/top/final.def -rd gds_out=$$@ \
	    -rd lefs="$$(abspath $$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS))" \
	    -rd gds_files="$$(CELL_GDS) $$($(1)_MACRO_GDS)" -rd allow_empty=fakeram_ \
	    -r flow/gds.py > $$($(1))/top/logs/gds.log 2>&1 || (tail -20 $$($(1))/top/logs/gds.log; exit 1)

.PHONY: $(2) $(2)-trial
$(2)-trial: $$($(1))/top/trial_func.rpt $$($(1))/top/trial_shift.rpt
	@cat $$^

$(2): $$($(1))/top/trial_func.rpt $$($(1))/top/final.gds $$($(1))/top/metal_timing_func.rpt $$($(1))/synth/synth.v
endef
$(eval $(call fix_rules,FX,fix))
$(eval $(call fix_rules,GX,grade-fix))

# The spare lists of the hand-off, each spare used with its function, or free. Release 1.4's
# lists the spares that 1.3 and 1.4 took, as release 1.3's list was made. Release 2.3's is
# written once its spares pass their check.
$(FX)/top/spares.txt: $(RC)/top/spares.txt $(MT)/metal_rewire.def $(FX)/top/metal_rewire.def flow/metal/spare_list.py
	cat $(MT)/metal_spares.txt $(FX)/top/metal_spares.txt > $(FX)/top/used_spares.txt
	python3 flow/metal/spare_list.py --spares $(RC)/top/spares.txt --used $(FX)/top/used_spares.txt --out $@

$(GX)/top/spares.txt: $(GX)/top/final.def $(GMT)/metal_rewire.def $(GX)/top/metal_rewire.def scripts/check_spares.py
	python3 scripts/check_spares.py --def $(GX)/top/final.def --used $(GMT)/metal_spares.txt $(GX)/top/metal_spares.txt \
	    --lef $(CELL_LEFS) $(GX_MACRO_LEFS) --list $@.partial
	mv $@.partial $@

# Sign-off of the fixed tops, after their starts' runs, whose parasitics the trials read
.PHONY: signoff-top-fix signoff-top-1200-fix fix-release
signoff-top-fix: $(FX)/src/done $(CHECK_SIGNOFF)/dba_tile/report.json $(CHECK_SIGNOFF)/dba_top_metal/report.json
	$(MAKE) fix
	signoff run signoff/dba_top_fix.toml -j 8

signoff-top-1200-fix: $(GX)/src/done $(CHECK_SIGNOFF)/dba_tile_1200/report.json $(CHECK_SIGNOFF)/dba_top_1200_metal/report.json
	$(MAKE) grade-fix
	signoff run signoff/dba_top_1200_fix.toml -j 8

# release runs of the current releases, each with its own folder
fix-release:
	status=0; \
	for name in dba_tile dba_top_fix dba_tile_1200 dba_top_1200_fix; do \
	    signoff run signoff/$$name.toml --release -j 8 --out build/signoff-release/$$name || status=1; \
	done; \
	exit $$status

# The new tests against the unmended RTL of releases 1.3 and 2.2 at both clocks, the mended RTL
# and the fixes' mutants, and the twelve runs of both new benches
.PHONY: kernel-boot-sweep
kernel-boot-sweep: $(M)/src/done $(GM)/src/done
	@mkdir -p $(FX)/sweep
	TOP_BENCH_SIMULATION="$(TOP_BENCH_SIMULATION)" python3 scripts/kernel_boot_sweep.py --release $(M)/src --metal $(GM)/src \
	    --clear-patch eco/clear_sweep/tb.patch --command-patch eco/command_once/tb.patch \
	    --command-rtl-patch eco/command_once/rtl.patch --patch eco/kernel_boot/tb.patch --rtl-patch eco/kernel_boot/rtl.patch \
	    --mutants $(sort $(wildcard eco/kernel_boot/mutants/*.patch)) --design designs/dba_top_metal.json \
	    --metal-design designs/dba_top_1200_metal.json --new-designs designs/dba_top_fix.json designs/dba_top_1200_fix.json \
	    --work $(FX)/sweep --jobs 4 > $(FX)/sweep/summary.txt; status=$$?; cat $(FX)/sweep/summary.txt; exit $$status

# The bench of the current grade for CI, each level in its own folder: the grade's tile and release
# 2.3's top
.PHONY: fix-bench
fix-bench: $(G)/src/done $(GX)/src/done
	status=0; \
	signoff run signoff/dba_tile_1200.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench_tile_1200 || status=1; \
	signoff run signoff/dba_top_1200_fix.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench_top_1200_fix || status=1; \
	exit $$status

# layout picture of the 2.3 top with the spare cells that 2.2 and 2.3 took marked apart from the
# free ones, generated by scripts/floorplan_picture.py and committed
.PHONY: grade-fix-picture
grade-fix-picture: doc/images/dba_top_1200_fix.png

doc/images/dba_top_1200_fix.png: $(GX)/top/final.odb $(GMT)/metal_rewire.def $(GX)/top/metal_rewire.def scripts/floorplan_picture.py flow/top/floorplan.tcl
	@mkdir -p doc/images
	cat $(GMT)/metal_spares.txt $(GX)/top/metal_spares.txt > $(GX)/top/used_spares.txt
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def_file=$(GX)/top/final.def -rd stamp=$(GX)/top/final.hash \
	    -rd lefs="$(CELL_LEFS) $(GX_MACRO_LEFS)" -rd floorplan=flow/top/floorplan.tcl -rd picture=$@ -rd spares=spare_ \
	    -rd used=$(GX)/top/used_spares.txt -r scripts/floorplan_picture.py
