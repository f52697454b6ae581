# spare cells in the routed tile of release 1.1
TILE_SPARE_DIR := build/c3d_tile_spare
TILE_SPARE_BASE := $(TILE_ECO_DIR)
TILE_SPARE_MIX := flow/c3d_tile_spare/mix.txt

$(TILE_SPARE_DIR)/islands.tcl: $(TILE_SPARE_BASE)/final.def $(TILE_SPARE_MIX) scripts/spares.py
	mkdir -p $(TILE_SPARE_DIR)
	python3 scripts/spares.py plan $< --lef $(CELL_LEFS) --mix $(TILE_SPARE_MIX) --pitch 22 --out $@ \
	  | tee $(TILE_SPARE_DIR)/islands.txt

$(TILE_SPARE_DIR)/final.odb: $(TILE_SPARE_BASE)/final.odb $(TILE_SPARE_DIR)/islands.tcl flow/c3d_tile_spare/spares.tcl \
    flow/lib/spares.tcl flow/c3d_tile_eco/edit.tcl scripts/eco_changes.py $(TILE_FLOW)
	BUILD_DIR=$(TILE_SPARE_DIR) RELEASE_DIR=$(TILE_SPARE_BASE) SPARE_MIX=$(TILE_SPARE_MIX) \
	  $(call layout,flow/c3d_tile_spare/spares.tcl,$(TILE_SPARE_DIR)/spares.log)
	$(call check_unmatched,$(TILE_SPARE_DIR)/spares.log)
	python3 scripts/eco_changes.py $(TILE_SPARE_BASE)/final.def $(TILE_SPARE_DIR)/final.def \
	  --list $(TILE_SPARE_DIR)/changes.txt >> $(TILE_SPARE_DIR)/spares.rpt
	python3 scripts/spares.py check $(TILE_SPARE_DIR)/final.def --lef $(CELL_LEFS) --mix $(TILE_SPARE_MIX) --reach 20 \
	  >> $(TILE_SPARE_DIR)/spares.rpt || (cat $(TILE_SPARE_DIR)/spares.rpt; exit 1)
	cat $(TILE_SPARE_DIR)/spares.rpt
$(TILE_SPARE_DIR)/final.def $(TILE_SPARE_DIR)/final.v: $(TILE_SPARE_DIR)/final.odb

# scan chains and pins are the release's
$(TILE_SPARE_DIR)/scan_chains.csv $(TILE_SPARE_DIR)/pins.csv: $(TILE_SPARE_DIR)/%: $(TILE_SPARE_BASE)/%
	mkdir -p $(TILE_SPARE_DIR)
	cp $< $@

$(TILE_SPARE_DIR)/final.gds: $(TILE_SPARE_DIR)/final.odb flow/c3d_tile/stream.py
	DESIGN=$(TILE) DEF=$(TILE_SPARE_DIR)/final.def GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  ALLOW_EMPTY='(fakeram|fakeregfile)_.*' $(PINNED) klayout -zz -r flow/c3d_tile/stream.py > $(TILE_SPARE_DIR)/stream.log 2>&1 \
	  || (tail -20 $(TILE_SPARE_DIR)/stream.log; exit 1)
	tail -1 $(TILE_SPARE_DIR)/stream.log

# views for the top, one corner a session
TILE_SPARE_VIEWS = $(TILE_SPARE_DIR)/views
$(TILE_SPARE_VIEWS)/c3d_tile.sdc: $(TILE_SDC)
	mkdir -p $(TILE_SPARE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TILE_SPARE_VIEWS)/c3d_tile_%.lib: $(TILE_SPARE_DIR)/final.odb $(TILE_SPARE_VIEWS)/c3d_tile.sdc flow/c3d_tile/views.tcl
	BUILD_DIR=$(TILE_SPARE_DIR) VIEWS_DIR=$(TILE_SPARE_VIEWS) VIEWS_SDC=$(TILE_SPARE_VIEWS)/c3d_tile.sdc CORNER_TAG=$* \
	  CORNER=$(if $(filter ss,$*),slow,$(if $(filter tt,$*),typical,fast)) \
	  $(call layout,flow/c3d_tile/views.tcl,$(TILE_SPARE_VIEWS)/$*.log)
	$(call check_unmatched,$(TILE_SPARE_VIEWS)/$*.log)

$(TILE_SPARE_VIEWS)/c3d_tile.lef: $(TILE_SPARE_VIEWS)/c3d_tile_ss.lib

.PHONY: tile-spare-layout tile-spare-gds tile-spare-views
tile-spare-layout: $(TILE_SPARE_DIR)/final.odb $(TILE_SPARE_DIR)/scan_chains.csv $(TILE_SPARE_DIR)/pins.csv
tile-spare-gds: $(TILE_SPARE_DIR)/final.gds
tile-spare-views: $(TILE_SPARE_VIEWS)/c3d_tile.lef $(foreach corner,ss tt ff,$(TILE_SPARE_VIEWS)/c3d_tile_$(corner).lib)

# sign-off of the tile with spares, against the routed tile of release 1.1
.PHONY: signoff-tile-spare ci-signoff-tile-spare
signoff-tile-spare: $(TILE_SPARE_DIR)/final.gds $(TILE_SPARE_DIR)/final.def
	signoff run signoff/c3d_tile_spare.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/c3d_tile_spare.full
ci-signoff-tile-spare:
	signoff run signoff/c3d_tile_spare.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_tile_spare.ci

# picture of the spares, for the run record
doc/images/c3d_tile_spares.png: $(TILE_SPARE_DIR)/final.odb flow/c3d_tile_spare/picture.tcl flow/c3d_top/palette.py
	DEF=$(TILE_SPARE_DIR)/final.def PICTURE=$(TILE_SPARE_DIR)/spares.png RESOLUTION=0.2 \
	  $(call picture_selected,flow/c3d_tile_spare/picture.tcl,$(TILE_SPARE_DIR)/picture.log)
	klayout -zz -rd source=$(TILE_SPARE_DIR)/spares.png -rd target=$@ -r flow/c3d_top/palette.py
.PHONY: tile-spare-picture
tile-spare-picture: doc/images/c3d_tile_spares.png
