HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := ss tt ff
corner_name = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

# both levels of the release, with their spare cells
HANDOFF_TILE_DIR := $(RELEASE_TILE_DIR)
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE_DIR)/views

# layouts
# The top's stream normally holds the tile already; the script checks it against the tile's own stream and merges
# the tile only where the top's copy is empty.
$(HANDOFF)/c3d_tile.gds: $(HANDOFF_TILE_DIR)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/c3d_top.gds: $(RELEASE_TOP_DIR)/final.gds $(HANDOFF_TILE_DIR)/final.gds flow/handoff/gds.py
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(PINNED) klayout -zz -rd top_gds=$< -rd tile_gds=$(HANDOFF_TILE_DIR)/final.gds -rd tile_cell=$(TILE) \
	  -rd tile_count=8 -rd out_file=$@ -r flow/handoff/gds.py > $(HANDOFF_WORK)/gds.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/gds.log; rm -f $@; exit 1)
	tail -1 $(HANDOFF_WORK)/gds.log

# netlists and parasitics
# The kit has one set of extraction rules, so each level has a single SPEF for every corner. The top's comes from
# its last step; the tile's last step extracts for timing alone, so its SPEF is written here.
$(HANDOFF)/c3d_top.v: $(RELEASE_TOP_DIR)/final.odb
	mkdir -p $(HANDOFF)
	cp $(RELEASE_TOP_DIR)/final.v $@

$(HANDOFF)/c3d_tile.v: $(HANDOFF_TILE_DIR)/final.odb
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TILE_DIR)/final.v $@

$(HANDOFF)/c3d_top.spef: $(RELEASE_TOP_DIR)/final.odb
	mkdir -p $(HANDOFF)
	cp $(RELEASE_TOP_DIR)/final.spef $@

$(HANDOFF)/c3d_tile.spef: $(HANDOFF_TILE_DIR)/final.odb flow/handoff/spef.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_DB=$< HANDOFF_SPEF=$@ $(call layout,flow/handoff/spef.tcl,$(HANDOFF_WORK)/c3d_tile_spef.log)

# tile views, as the tile's flow wrote them
$(HANDOFF)/c3d_tile.lef: $(HANDOFF_TILE_VIEWS)/c3d_tile.lef
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/c3d_tile_%.lib: $(HANDOFF_TILE_VIEWS)/c3d_tile_%.lib
	mkdir -p $(HANDOFF)
	cp $< $@

# top views, one corner a session, from the functional constraints without their driving cells, which the timing
# model would count into every arc, and without the paths from the asynchronous resets
HANDOFF_VIEWS_SDC := $(HANDOFF_WORK)/views_sdc
HANDOFF_VIEWS_EXCEPTIONS := flow/handoff/views_resets.sdc
$(HANDOFF_VIEWS_SDC)/c3d_top.sdc: constraints/c3d_top.sdc
	mkdir -p $(HANDOFF_VIEWS_SDC)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_VIEWS_SDC)/c3d_top_func.sdc: constraints/c3d_top_func.sdc
	mkdir -p $(HANDOFF_VIEWS_SDC)
	cp $< $@

HANDOFF_TOP_LIBRARIES := $(HANDOFF_TILE_VIEWS)/c3d_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/c3d_tile_$(corner).lib)
HANDOFF_TOP_STEPS := $(HANDOFF)/c3d_top_%.lib $(HANDOFF)/c3d_top_%.sdc $(HANDOFF_WORK)/reset_arcs/c3d_top_%.lib
$(HANDOFF_TOP_STEPS): private CELL_LEFS += $(HANDOFF_TILE_VIEWS)/c3d_tile.lef
$(HANDOFF_TOP_STEPS): private SLOW_LIBS += $(HANDOFF_TILE_VIEWS)/c3d_tile_ss.lib
$(HANDOFF_TOP_STEPS): private TYPICAL_LIBS += $(HANDOFF_TILE_VIEWS)/c3d_tile_tt.lib
$(HANDOFF_TOP_STEPS): private FAST_LIBS += $(HANDOFF_TILE_VIEWS)/c3d_tile_ff.lib

# The slow corner's session also writes the abstract as the layout tool gives it, and the PLL keep-out with the
# strap shapes across it, both from the database.
HANDOFF_TOP_ABSTRACT := $(HANDOFF_WORK)/c3d_top_abstract.lef
HANDOFF_KEEPOUT := $(HANDOFF_WORK)/c3d_top_keepout.txt
top_views = HANDOFF_DB=$(RELEASE_TOP_DIR)/final.odb HANDOFF_SPEF=$(HANDOFF)/c3d_top.spef VIEWS_DIR=$(1) \
  VIEWS_SDC=$(HANDOFF_VIEWS_SDC)/c3d_top_func.sdc VIEWS_EXCEPTIONS=$(2) \
  VIEWS_ABSTRACT=$(HANDOFF_TOP_ABSTRACT) VIEWS_KEEPOUT=$(HANDOFF_KEEPOUT) \
  CORNER_TAG=$(3) CORNER=$(call corner_name,$(3)) \
  $(call layout,flow/handoff/top_views.tcl,$(4))

$(HANDOFF)/c3d_top_%.lib: $(RELEASE_TOP_DIR)/final.odb $(HANDOFF)/c3d_top.spef $(HANDOFF_VIEWS_SDC)/c3d_top_func.sdc \
    $(HANDOFF_VIEWS_SDC)/c3d_top.sdc $(HANDOFF_VIEWS_EXCEPTIONS) $(HANDOFF_TOP_LIBRARIES) flow/handoff/top_views.tcl \
    flow/handoff/keepout.tcl
	$(call top_views,$(HANDOFF),$(HANDOFF_VIEWS_EXCEPTIONS),$*,$(HANDOFF_WORK)/c3d_top_$*.log)
	$(call check_unmatched,$(HANDOFF_WORK)/c3d_top_$*.log)

$(HANDOFF_TOP_ABSTRACT) $(HANDOFF_KEEPOUT): $(HANDOFF)/c3d_top_ss.lib

# abstract of the top, with the PLL keep-out open below M8 and only the straps that cross it on M8 and M9
$(HANDOFF)/c3d_top.lef: $(HANDOFF_TOP_ABSTRACT) $(HANDOFF_KEEPOUT) scripts/abstract_keepout.py
	python3 scripts/abstract_keepout.py --lef $< --shapes $(HANDOFF_KEEPOUT) --out $@

# The check reads the keep-out and the straps from the top's DEF, apart from the database that the rewrite read.
CHECK_KEEPOUT = python3 scripts/check_keepout.py --macro $(TOP) --def $(RELEASE_TOP_DIR)/final.def --tech-lef $(TECH_LEF)
$(HANDOFF_WORK)/c3d_top_lef.pass: $(HANDOFF)/c3d_top.lef $(RELEASE_TOP_DIR)/final.odb scripts/check_keepout.py
	rm -f $@
	$(CHECK_KEEPOUT) --lef $<
	touch $@

# The check must fail on the abstract as the layout tool writes it, which blocks every layer over the keep-out.
check-keepout-selftest: $(HANDOFF_TOP_ABSTRACT) $(RELEASE_TOP_DIR)/final.odb scripts/check_keepout.py
	! $(CHECK_KEEPOUT) --lef $< > $(HANDOFF_WORK)/keepout_bad.log 2>&1
	$(call expect,tests/cases/keepout_bad/expected.txt,$(HANDOFF_WORK)/keepout_bad.log)
	cat $(HANDOFF_WORK)/keepout_bad.log

# No view of the top may check the reset pins against a clock.
CHECK_RESET_ARCS = python3 scripts/check_lib_arcs.py --pins rst_n cfg_rst_n
$(HANDOFF_WORK)/c3d_top_reset_arcs.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/c3d_top_$(corner).lib) \
    scripts/check_lib_arcs.py
	rm -f $@
	$(CHECK_RESET_ARCS) --lib $(filter %.lib,$^)
	touch $@

# The check must fail on a view written from the functional constraints alone, at FF.
$(HANDOFF_WORK)/reset_arcs/c3d_top_%.lib: $(RELEASE_TOP_DIR)/final.odb $(HANDOFF)/c3d_top.spef \
    $(HANDOFF_VIEWS_SDC)/c3d_top_func.sdc $(HANDOFF_VIEWS_SDC)/c3d_top.sdc $(HANDOFF_TOP_LIBRARIES) \
    flow/handoff/top_views.tcl
	mkdir -p $(HANDOFF_WORK)/reset_arcs
	$(call top_views,$(HANDOFF_WORK)/reset_arcs,,$*,$(HANDOFF_WORK)/reset_arcs/c3d_top_$*.log)

check-reset-arcs-selftest: $(HANDOFF_WORK)/reset_arcs/c3d_top_ff.lib scripts/check_lib_arcs.py
	! $(CHECK_RESET_ARCS) --lib $< > $(HANDOFF_WORK)/reset_arcs_bad.log 2>&1
	$(call expect,tests/cases/reset_arcs_bad/expected.txt,$(HANDOFF_WORK)/reset_arcs_bad.log)
	cat $(HANDOFF_WORK)/reset_arcs_bad.log

.PHONY: check-keepout-selftest check-reset-arcs-selftest

# reset bounds for chip integration
# Chip timing bounds the path to each reset pin by what the top's own path to its synchronizers leaves of the
# top's bound at SS, read with the top's functional constraints as they are. Its session takes the tile's views
# through the pattern of the constraint files above.
$(HANDOFF)/c3d_top_resets.sdc: $(RELEASE_TOP_DIR)/final.odb $(HANDOFF)/c3d_top.spef constraints/c3d_top_func.sdc \
    constraints/c3d_top.sdc $(HANDOFF_TOP_LIBRARIES) flow/handoff/resets.tcl
	HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF)/c3d_top.spef HANDOFF_SDC=constraints/c3d_top_func.sdc HANDOFF_OUT=$@ \
	  $(call layout,flow/handoff/resets.tcl,$(HANDOFF_WORK)/c3d_top_resets.log)
	$(call check_unmatched,$(HANDOFF_WORK)/c3d_top_resets.log)
	cat $@

# constraints as the timer reads them, written out so that they stand alone
$(HANDOFF)/c3d_tile.sdc: $(HANDOFF_TILE_DIR)/final.odb $(HANDOFF)/c3d_tile.spef $(TILE_SDC) flow/handoff/sdc.tcl
	HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF)/c3d_tile.spef HANDOFF_SDC=$(TILE_SDC) HANDOFF_OUT=$@ \
	  $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/c3d_tile_sdc.log)
	$(call check_unmatched,$(HANDOFF_WORK)/c3d_tile_sdc.log)

$(HANDOFF)/c3d_top_%.sdc: $(RELEASE_TOP_DIR)/final.odb $(HANDOFF)/c3d_top.spef constraints/c3d_top_%.sdc constraints/c3d_top.sdc \
    $(HANDOFF_TOP_LIBRARIES) flow/handoff/sdc.tcl
	HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF)/c3d_top.spef HANDOFF_SDC=constraints/c3d_top_$*.sdc HANDOFF_OUT=$@ \
	  $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/c3d_top_$*_sdc.log)
	$(call check_unmatched,$(HANDOFF_WORK)/c3d_top_$*_sdc.log)

# pin tables and scan chains
$(HANDOFF)/c3d_tile_pins.csv: $(HANDOFF)/c3d_tile.lef $(TILE_SDC) scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< --macro $(TILE) --sdc $(TILE_SDC) --csv $@ --rst $(HANDOFF)/c3d_tile_pins.rst

$(HANDOFF)/c3d_top_pins.csv: $(HANDOFF)/c3d_top.lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< --macro $(TOP) --csv $@ --rst $(HANDOFF)/c3d_top_pins.rst

$(HANDOFF)/c3d_tile_pins.rst: $(HANDOFF)/c3d_tile_pins.csv
$(HANDOFF)/c3d_top_pins.rst: $(HANDOFF)/c3d_top_pins.csv

$(HANDOFF)/c3d_top_scan_chains.csv: $(RELEASE_TOP_DIR)/final.odb
	mkdir -p $(HANDOFF)
	cp $(RELEASE_TOP_DIR)/scan_chains.csv $@

$(HANDOFF)/c3d_tile_scan_chains.csv: $(HANDOFF_TILE_DIR)/final.odb
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TILE_DIR)/scan_chains.csv $@

$(HANDOFF)/scan_chains.rst: $(HANDOFF)/c3d_top_scan_chains.csv $(HANDOFF)/c3d_tile_scan_chains.csv \
    $(HANDOFF)/c3d_top_pins.csv scripts/scan_table.py
	python3 scripts/scan_table.py --top $< --tile $(HANDOFF)/c3d_tile_scan_chains.csv --pins $(HANDOFF)/c3d_top_pins.csv \
	  --rst $@

# every spare cell of both levels, for fixes in metal
$(HANDOFF)/spares.csv: $(HANDOFF_TILE_DIR)/final.odb $(RELEASE_TOP_DIR)/final.odb scripts/spares.py
	mkdir -p $(HANDOFF)
	python3 scripts/spares.py list --level $(TILE) $(HANDOFF_TILE_DIR)/final.def --level $(TOP) $(RELEASE_TOP_DIR)/final.def \
	  --out $@

# tile placements, keep-out and upper straps, from the top's DEF
$(HANDOFF)/c3d_top_tiles.csv: $(RELEASE_TOP_DIR)/final.odb $(HANDOFF)/c3d_tile.lef scripts/floorplan_table.py
	python3 scripts/floorplan_table.py --def $(RELEASE_TOP_DIR)/final.def --lef $(HANDOFF)/c3d_tile.lef --master $(TILE) --tiles 8 \
	  --csv $@ --rst $(HANDOFF)/c3d_top_floorplan.rst

$(HANDOFF)/c3d_top_floorplan.rst: $(HANDOFF)/c3d_top_tiles.csv

$(HANDOFF)/c3d_top_clock.rpt: $(RELEASE_TOP_DIR)/final.odb
	mkdir -p $(HANDOFF)
	cp $(RELEASE_TOP_DIR)/final.clock.rpt $@

# flat timing of the handed-off netlists and parasitics
# The project's flat timing target runs on them as it would on a sign-off run's, from a folder of the same layout.
HANDOFF_FLAT_INPUTS := $(HANDOFF_WORK)/flat_inputs
HANDOFF_FLAT_DIR := $(HANDOFF_WORK)/flat
$(HANDOFF)/flat_%.rpt: $(HANDOFF)/c3d_top.v $(HANDOFF)/c3d_tile.v $(HANDOFF)/c3d_top.spef $(HANDOFF)/c3d_tile.spef \
    scripts/flat_timing.tcl $(TOP_SDC)
	for level in $(TOP) $(TILE); do \
	  mkdir -p $(HANDOFF_FLAT_INPUTS)/$$level/layout $(HANDOFF_FLAT_INPUTS)/$$level/parasitics && \
	  ln -sf $(abspath $(HANDOFF))/$$level.v $(HANDOFF_FLAT_INPUTS)/$$level/layout/final.v && \
	  ln -sf $(abspath $(HANDOFF))/$$level.spef $(HANDOFF_FLAT_INPUTS)/$$level/parasitics/SS.spef && \
	  ln -sf $(abspath $(HANDOFF))/$$level.spef $(HANDOFF_FLAT_INPUTS)/$$level/parasitics/FF.spef || exit 1; \
	done
	$(MAKE) --no-print-directory $(HANDOFF_FLAT_DIR)/$*.pass FLAT_DIR=$(HANDOFF_FLAT_DIR) \
	  TOP_SIGNOFF_OUT=$(HANDOFF_FLAT_INPUTS)/$(TOP) TILE_SIGNOFF_OUT=$(HANDOFF_FLAT_INPUTS)/$(TILE)
	cp $(HANDOFF_FLAT_DIR)/$*.rpt $@

HANDOFF_VIEWS := $(foreach level,$(TILE) $(TOP),$(addprefix $(HANDOFF)/$(level),.gds .lef .v .spef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))) \
  $(HANDOFF)/c3d_tile.sdc $(HANDOFF)/c3d_top_func.sdc $(HANDOFF)/c3d_top_shift.sdc $(HANDOFF)/c3d_top_resets.sdc \
  $(HANDOFF)/c3d_tile_pins.csv $(HANDOFF)/c3d_top_pins.csv $(HANDOFF)/c3d_tile_scan_chains.csv \
  $(HANDOFF)/c3d_top_scan_chains.csv $(HANDOFF)/scan_chains.rst $(HANDOFF)/c3d_top_tiles.csv $(HANDOFF)/c3d_top_clock.rpt \
  $(HANDOFF)/spares.csv \
  $(foreach check,$(FLAT_CHECKS),$(HANDOFF)/flat_$(check).rpt)
HANDOFF_TABLES := $(HANDOFF)/c3d_tile_pins.rst $(HANDOFF)/c3d_top_pins.rst $(HANDOFF)/scan_chains.rst \
  $(HANDOFF)/c3d_top_floorplan.rst

# Every view must be there and hold something. The layouts must agree with each other: each level's stream and the
# tile's views behind its database, and the top behind the tile views that it was built on. Every view must be newer
# than the final database of each level that it comes from, so that none stays behind from an earlier layout. Flat
# timing must have read the parasitics of both levels.
HANDOFF_FILES := $(sort $(HANDOFF_VIEWS) $(HANDOFF_TABLES))
HANDOFF_TILE_FILES := $(filter-out $(HANDOFF)/c3d_top%,$(HANDOFF_FILES))
HANDOFF_TOP_FILES := $(filter-out $(HANDOFF)/c3d_tile%,$(HANDOFF_FILES))
HANDOFF_SOURCES := $(HANDOFF_TILE_DIR)/final.gds:$(HANDOFF_TILE_DIR)/final.odb \
  $(RELEASE_TOP_DIR)/final.gds:$(RELEASE_TOP_DIR)/final.odb \
  $(RELEASE_TOP_DIR)/final.gds:$(HANDOFF_TILE_DIR)/final.gds \
  $(foreach view,$(HANDOFF_TOP_LIBRARIES),$(view):$(HANDOFF_TILE_DIR)/final.odb $(RELEASE_TOP_DIR)/final.odb:$(view))
handoff_older = for file in $(1); do \
  test ! -e $$file -o $$file -nt $(2) || { echo "handoff: $$file is older than $(2)"; missing=1; }; done;

.PHONY: handoff handoff-doc
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/c3d_top_lef.pass $(HANDOFF_WORK)/c3d_top_reset_arcs.pass
	@missing=0; \
	for pair in $(HANDOFF_SOURCES); do \
	  test $${pair%%:*} -nt $${pair#*:} || { echo "handoff: $${pair%%:*} is older than $${pair#*:}"; missing=1; }; \
	done; \
	for view in $(HANDOFF_FILES); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; missing=1; }; \
	done; \
	$(call handoff_older,$(HANDOFF_TILE_FILES),$(HANDOFF_TILE_DIR)/final.odb) \
	$(call handoff_older,$(HANDOFF_TOP_FILES),$(RELEASE_TOP_DIR)/final.odb) \
	for report in $(filter $(HANDOFF)/flat_%,$(HANDOFF_VIEWS)); do \
	  grep -qs 'with extracted parasitics of both levels' $$report || \
	    { echo "handoff: $$report lacks the parasitics of a level"; missing=1; }; \
	done; \
	exit $$missing
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# the generated tables of the integration notes
handoff-doc: $(HANDOFF_TABLES)
	mkdir -p doc/tables
	cp $(HANDOFF)/c3d_tile_pins.rst doc/tables/tile_pins.rst
	cp $(HANDOFF)/c3d_top_pins.rst doc/tables/top_pins.rst
	cp $(HANDOFF)/scan_chains.rst doc/tables/scan_chains.rst
	cp $(HANDOFF)/c3d_top_floorplan.rst doc/tables/floorplan.rst
