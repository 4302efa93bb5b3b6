# Sign-off, bench and own checks of the 1.2 GHz grade

.PHONY: signoff-tile-1200 signoff-top-1200 signoff-top-1200-metal grade-bench grade-early grade-release

# whole sign-off runs, tile first, since the top reads the tile's report
signoff-tile-1200: $(G)/src/done
	$(GRADE_MAKE) $(G)/tile/final.gds
	signoff run signoff/dba_tile_1200.toml -j 8

signoff-top-1200: $(G)/src/done $(CHECK_SIGNOFF)/dba_tile_1200/report.json
	$(GRADE_MAKE) $(G)/top/final.gds
	signoff run signoff/dba_top_1200.toml -j 8

# Release 2.2 changes metal alone on the 2.1 top, after 2.1 is signed off.
signoff-top-1200-metal: $(GM)/src/done $(CHECK_SIGNOFF)/dba_tile_1200/report.json $(CHECK_SIGNOFF)/dba_top_1200/report.json
	$(MAKE) grade-metal
	signoff run signoff/dba_top_1200_metal.toml -j 8

# The bench of both levels for CI, each in its own folder. The top's is release 2.2's, which is
# release 2.1's with the reset sweep of the command added; 2.1's runs in make signoff.
grade-bench: $(G)/src/done $(GM)/src/done
	status=0; \
	signoff run signoff/dba_tile_1200.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench_tile_1200 || status=1; \
	signoff run signoff/dba_top_1200_metal.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/bench_top_1200_metal || status=1; \
	exit $$status

# early constraint checks on the placed levels
grade-early: $(G)/src/done
	$(GRADE_MAKE) $(G)/tile/detail_place.odb $(G)/top/detail_place.odb
	signoff run signoff/dba_tile_1200.toml --early $(G)/tile/detail_place.def -j 4 --out $(SIGNOFF_OUT)/early_tile_1200
	signoff run signoff/dba_top_1200.toml --early $(G)/top/detail_place.def -j 4 --out $(SIGNOFF_OUT)/early_top_1200

# release runs of release 2.2 after the whole ones, each with its own folder as for releases 1.0
# to 1.3 (make fix-release gives those of the current releases)
grade-release:
	status=0; \
	signoff run signoff/dba_tile_1200.toml --release -j 8 --out build/signoff-release/dba_tile_1200 || status=1; \
	signoff run signoff/dba_top_1200_metal.toml --release -j 8 --out build/signoff-release/dba_top_1200_metal || status=1; \
	exit $$status
