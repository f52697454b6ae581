# spare cells in the routed top of release 1.1, on the tile with spares
TOP_SPARE_DIR := build/c3d_top_spare
TOP_SPARE_MIX := flow/c3d_top_spare/mix.txt
TOP_SPARE_TILE_LEF := $(TILE_SPARE_VIEWS)/c3d_tile.lef
TOP_SPARE_TILE_LIBS := $(foreach corner,ss tt ff,$(TILE_SPARE_VIEWS)/c3d_tile_$(corner).lib)
TOP_SPARE_KEEPOUT := 121.5 0 166.5 35
TOP_SPARE_POINTS := $(foreach y,60 120 180 240 300 360 420,131,$(y) 157,$(y)) 30,229 80,229 208,229 258,229

# the points are kept in a file that is written only when they change, so that the islands follow them
TOP_SPARE_POINTS_FILE := $(TOP_SPARE_DIR)/points.txt
$(shell mkdir -p $(TOP_SPARE_DIR) && (echo '$(TOP_SPARE_POINTS)' | cmp -s - $(TOP_SPARE_POINTS_FILE) \
  || echo '$(TOP_SPARE_POINTS)' > $(TOP_SPARE_POINTS_FILE)))

$(TOP_SPARE_DIR)/islands.tcl: $(TOP_DIR)/final.def $(TOP_SPARE_MIX) scripts/spares.py $(TOP_SPARE_TILE_LEF) $(TOP_SPARE_POINTS_FILE)
	mkdir -p $(TOP_SPARE_DIR)
	python3 scripts/spares.py plan $< --lef $(CELL_LEFS) $(TOP_SPARE_TILE_LEF) --mix $(TOP_SPARE_MIX) --keepout $(TOP_SPARE_KEEPOUT) \
	  --points $(TOP_SPARE_POINTS) --out $@ | tee $(TOP_SPARE_DIR)/islands.txt

$(TOP_SPARE_DIR)/final.odb: private CELL_LEFS += $(TOP_SPARE_TILE_LEF)
$(TOP_SPARE_DIR)/final.odb: private SLOW_LIBS += $(TILE_SPARE_VIEWS)/c3d_tile_ss.lib
$(TOP_SPARE_DIR)/final.odb: private TYPICAL_LIBS += $(TILE_SPARE_VIEWS)/c3d_tile_tt.lib
$(TOP_SPARE_DIR)/final.odb: private FAST_LIBS += $(TILE_SPARE_VIEWS)/c3d_tile_ff.lib
$(TOP_SPARE_DIR)/final.odb: $(TOP_DIR)/final.def $(TOP_SPARE_DIR)/islands.tcl $(TOP_SPARE_TILE_LEF) $(TOP_SPARE_TILE_LIBS) \
    flow/c3d_top_spare/spares.tcl flow/lib/spares.tcl flow/c3d_tile_eco/edit.tcl scripts/eco_changes.py $(TOP_FLOW)
	BUILD_DIR=$(TOP_SPARE_DIR) RELEASE_DEF=$(TOP_DIR)/final.def SPARE_MIX=$(TOP_SPARE_MIX) \
	  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules $(call layout,flow/c3d_top_spare/spares.tcl,$(TOP_SPARE_DIR)/spares.log)
	$(call check_unmatched,$(TOP_SPARE_DIR)/spares.log)
	python3 scripts/eco_changes.py $(TOP_DIR)/final.def $(TOP_SPARE_DIR)/final.def \
	  --list $(TOP_SPARE_DIR)/changes.txt >> $(TOP_SPARE_DIR)/spares.rpt
	python3 scripts/spares.py check $(TOP_SPARE_DIR)/final.def --lef $(CELL_LEFS) --mix $(TOP_SPARE_MIX) --from-cells \
	  --keepout $(TOP_SPARE_KEEPOUT) >> $(TOP_SPARE_DIR)/spares.rpt || (cat $(TOP_SPARE_DIR)/spares.rpt; exit 1)
	python3 scripts/vt_share.py $(TOP_SPARE_DIR)/final.v | tee $(TOP_SPARE_DIR)/final.vt.txt
	cat $(TOP_SPARE_DIR)/spares.rpt $(TOP_SPARE_DIR)/final.clock.rpt $(TOP_SPARE_DIR)/final.exchange.rpt
$(TOP_SPARE_DIR)/final.def $(TOP_SPARE_DIR)/final.v: $(TOP_SPARE_DIR)/final.odb

$(TOP_SPARE_DIR)/scan_chains.csv: $(TOP_DIR)/scan_chains.csv
	mkdir -p $(TOP_SPARE_DIR)
	cp $< $@

# GDS with the tile's layout of release 1.2 merged in
TILE_SPARE_GDS := $(TILE_SPARE_DIR)/final.gds
$(TOP_SPARE_DIR)/klayout.lyt: $(KLAYOUT_TECH) $(TOP_SPARE_TILE_LEF)
	mkdir -p $(TOP_SPARE_DIR)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_SPARE_TILE_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP_SPARE_DIR)/final.gds: $(TOP_SPARE_DIR)/final.odb $(TOP_SPARE_DIR)/klayout.lyt $(TILE_SPARE_GDS)
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' $(PINNED) \
	  klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_SPARE_DIR)/final.def \
	  -rd in_files="$(KIT_GDS) $(TILE_SPARE_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP_SPARE_DIR)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TOP_SPARE_DIR)/gds.log 2>&1 \
	  || (tail -20 $(TOP_SPARE_DIR)/gds.log; rm -f $@; exit 1)
	grep -E 'ERROR|WARNING' $(TOP_SPARE_DIR)/gds.log || true

.PHONY: top-spare-layout top-spare-gds signoff-top-spare ci-signoff-top-spare
top-spare-layout: $(TOP_SPARE_DIR)/final.odb $(TOP_SPARE_DIR)/scan_chains.csv
top-spare-gds: $(TOP_SPARE_DIR)/final.gds

# The full sign-off of the top with spares, which needs the full run of the tile with spares on the same GDS.
signoff-top-spare: $(TOP_SPARE_DIR)/final.gds
	$(PINNED) signoff run signoff/c3d_top_spare.toml --out build/signoff/c3d_top_spare.full -j $(THREADS) $(SIGNOFF_FLAGS)
ci-signoff-top-spare:
	signoff run signoff/c3d_top_spare.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_top_spare.ci

# The spare check must fail on a copy of the tile without island i11, whose rows between the weight macros are then
# out of reach, and with one spare left movable, and on a copy of the top with a spare in the PLL keep-out.
SPARES_BAD := build/checks/spares_bad
spares-check-selftest: $(TILE_SPARE_DIR)/final.odb $(TOP_SPARE_DIR)/final.odb
	mkdir -p $(SPARES_BAD)
	grep -v '^    - spare_i11_' $(TILE_SPARE_DIR)/final.def \
	  | sed -E 's/^(    - spare_i00_inv_1 \S+ \+ )FIXED/\1PLACED/' > $(SPARES_BAD)/tile.def
	sed -E 's/^(    - spare_i00_inv_1 \S+ \+ FIXED \( )[0-9]+ [0-9]+/\1140022 10260/' $(TOP_SPARE_DIR)/final.def \
	  > $(SPARES_BAD)/top.def
	! python3 scripts/spares.py check $(SPARES_BAD)/tile.def --lef $(CELL_LEFS) --mix $(TILE_SPARE_MIX) --reach 20 \
	  > $(SPARES_BAD).log
	! python3 scripts/spares.py check $(SPARES_BAD)/top.def --lef $(CELL_LEFS) $(TOP_SPARE_TILE_LEF) --mix $(TOP_SPARE_MIX) \
	  --keepout $(TOP_SPARE_KEEPOUT) --from-cells >> $(SPARES_BAD).log
	$(call expect,tests/cases/spares_bad/expected.txt,$(SPARES_BAD).log)
	grep '^SPARE FAIL' $(SPARES_BAD).log
.PHONY: spares-check-selftest
CI_TARGETS += spares-check-selftest

# picture of the spares, for the run record
doc/images/c3d_top_spares.png: private CELL_LEFS += $(TOP_SPARE_TILE_LEF)
doc/images/c3d_top_spares.png: $(TOP_SPARE_DIR)/final.odb flow/c3d_tile_spare/picture.tcl flow/c3d_top/palette.py
	DEF=$(TOP_SPARE_DIR)/final.def PICTURE=$(TOP_SPARE_DIR)/spares.png RESOLUTION=0.5 \
	  $(call picture_selected,flow/c3d_tile_spare/picture.tcl,$(TOP_SPARE_DIR)/picture.log)
	klayout -zz -rd source=$(TOP_SPARE_DIR)/spares.png -rd target=$@ -r flow/c3d_top/palette.py
.PHONY: top-spare-picture
top-spare-picture: doc/images/c3d_top_spares.png
