# functional ECO on the routed tile
TILE_ECO_DIR := build/c3d_tile_eco
TILE_ECO_SOURCE ?= $(ECO_DIR)/rtl
TILE_ECO_RTL = $(patsubst rtl/%,$(TILE_ECO_SOURCE)/%,$(TILE_RTL))

# synthesis of the patched RTL, as the release's
$(TILE_ECO_DIR)/1_synth/synth.v: $(TILE_ECO_RTL) $(TILE_SDC) tools/synth.tcl designs/$(TILE).json
	mkdir -p $(TILE_ECO_DIR)
	$(call synthesize,$(TILE),$(TILE_ECO_DIR)/1_synth,$(TILE_ECO_RTL),$(TILE_DEFINES),$(TILE_SDC))
	python3 scripts/vt_share.py $@ | tee $(TILE_ECO_DIR)/1_synth/vt_share.txt

# registers whose next state differs from the release's, and their new cones; the released netlist with the same
# cones copied in must then compare equal to the new one
TILE_ECO_REGISTERS = $(wildcard eco/registers.txt)
$(TILE_ECO_DIR)/cones.tcl: $(TILE_DIR)/1_synth/synth.v $(TILE_ECO_DIR)/1_synth/synth.v scripts/eco_cones.py \
    tools/compare.sh $(TILE_ECO_REGISTERS)
	$(call compare_netlists,$(TILE),$(TILE_ECO_DIR)/compare,$(TILE_DIR)/1_synth/synth.v,$(TILE_ECO_DIR)/1_synth/synth.v)
	python3 scripts/eco_cones.py --released $(TILE_DIR)/1_synth/synth.v --revised $(TILE_ECO_DIR)/1_synth/synth.v \
	  --differences $(TILE_ECO_DIR)/compare/differences.txt $(if $(TILE_ECO_REGISTERS),--registers $(TILE_ECO_REGISTERS)) \
	  --cones $@.new --patched $(TILE_ECO_DIR)/patched.v | tee $(TILE_ECO_DIR)/cones.txt
	$(call compare_netlists,$(TILE),$(TILE_ECO_DIR)/proof,$(TILE_ECO_DIR)/patched.v,$(TILE_ECO_DIR)/1_synth/synth.v)
	test ! -s $(TILE_ECO_DIR)/proof/differences.txt || (cat $(TILE_ECO_DIR)/proof/differences.txt; exit 1)
	mv $@.new $@

# the cones in the routed database, placed, routed and repaired where they miss
$(TILE_ECO_DIR)/final.odb: $(TILE_DIR)/final.odb $(TILE_ECO_DIR)/cones.tcl flow/c3d_tile_eco/eco.tcl \
    flow/c3d_tile_eco/edit.tcl scripts/eco_changes.py $(TILE_FLOW)
	BUILD_DIR=$(TILE_ECO_DIR) RELEASE_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile_eco/eco.tcl,$(TILE_ECO_DIR)/eco.log)
	$(call check_unmatched,$(TILE_ECO_DIR)/eco.log)
	python3 scripts/eco_changes.py $(TILE_DIR)/final.def $(TILE_ECO_DIR)/final.def --list $(TILE_ECO_DIR)/eco_changes.txt \
	  >> $(TILE_ECO_DIR)/eco.rpt
	cat $(TILE_ECO_DIR)/eco.rpt
$(TILE_ECO_DIR)/final.def $(TILE_ECO_DIR)/final.v: $(TILE_ECO_DIR)/final.odb

# scan chains and pins are the release's
$(TILE_ECO_DIR)/scan_chains.csv $(TILE_ECO_DIR)/pins.csv: $(TILE_ECO_DIR)/%: $(TILE_DIR)/%
	mkdir -p $(TILE_ECO_DIR)
	cp $< $@

# GDS, as the release's
$(TILE_ECO_DIR)/final.gds: $(TILE_ECO_DIR)/final.odb flow/c3d_tile/stream.py
	DESIGN=$(TILE) DEF=$(TILE_ECO_DIR)/final.def GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  ALLOW_EMPTY='(fakeram|fakeregfile)_.*' $(PINNED) klayout -zz -r flow/c3d_tile/stream.py > $(TILE_ECO_DIR)/stream.log 2>&1 \
	  || (tail -20 $(TILE_ECO_DIR)/stream.log; exit 1)
	tail -1 $(TILE_ECO_DIR)/stream.log

# views for the top, as the release's: one corner a session, from the SDC without its driving cells
TILE_ECO_VIEWS = $(TILE_ECO_DIR)/views
$(TILE_ECO_VIEWS)/c3d_tile.sdc: $(TILE_SDC)
	mkdir -p $(TILE_ECO_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TILE_ECO_VIEWS)/c3d_tile_%.lib: $(TILE_ECO_DIR)/final.odb $(TILE_ECO_VIEWS)/c3d_tile.sdc flow/c3d_tile/views.tcl
	BUILD_DIR=$(TILE_ECO_DIR) VIEWS_DIR=$(TILE_ECO_VIEWS) VIEWS_SDC=$(TILE_ECO_VIEWS)/c3d_tile.sdc CORNER_TAG=$* \
	  CORNER=$(if $(filter ss,$*),slow,$(if $(filter tt,$*),typical,fast)) \
	  $(call layout,flow/c3d_tile/views.tcl,$(TILE_ECO_VIEWS)/$*.log)
	$(call check_unmatched,$(TILE_ECO_VIEWS)/$*.log)

$(TILE_ECO_VIEWS)/c3d_tile.lef: $(TILE_ECO_VIEWS)/c3d_tile_ss.lib

# equivalence of the routed netlist after the ECO, with scan held off, to the patched RTL
$(TILE_ECO_DIR)/equiv.log: $(TILE_ECO_DIR)/final.odb $(TILE_ECO_DIR)/1_synth/synth.v tools/equiv.sh tools/equiv.yaml
	$(call equivalence,$(TILE),$(TILE_ECO_DIR)/equiv,$(TILE_ECO_DIR)/final.v,$(TILE_ECO_DIR)/1_synth/stages,$(TILE_ECO_RTL),$(TILE_DEFINES),scan_out,scan_en: 0)

.PHONY: tile-eco-synth tile-eco-layout tile-eco-gds tile-eco-views tile-eco-equiv
tile-eco-synth: $(TILE_ECO_DIR)/1_synth/synth.v
tile-eco-layout: $(TILE_ECO_DIR)/final.odb $(TILE_ECO_DIR)/scan_chains.csv $(TILE_ECO_DIR)/pins.csv
tile-eco-gds: $(TILE_ECO_DIR)/final.gds
tile-eco-views: $(TILE_ECO_VIEWS)/c3d_tile.lef $(foreach corner,ss tt ff,$(TILE_ECO_VIEWS)/c3d_tile_$(corner).lib)
tile-eco-equiv: $(TILE_ECO_DIR)/equiv.log

# picture of the cells that the ECO added, for the run record
doc/images/c3d_tile_eco.png: $(TILE_ECO_DIR)/final.odb flow/c3d_tile_eco/picture.tcl flow/c3d_top/palette.py
	DEF=$(TILE_ECO_DIR)/final.def PICTURE=$(TILE_ECO_DIR)/eco.png $(call picture_selected,flow/c3d_tile_eco/picture.tcl,$(TILE_ECO_DIR)/picture.log)
	klayout -zz -rd source=$(TILE_ECO_DIR)/eco.png -rd target=$@ -r flow/c3d_top/palette.py
.PHONY: tile-eco-picture
tile-eco-picture: doc/images/c3d_tile_eco.png
