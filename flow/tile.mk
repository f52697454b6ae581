TILE := c3d_tile
TILE_DIR := build/c3d_tile
TILE_DESIGN := $(TILE)
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TILE_DESIGN).json'))['files']))")
TILE_SDC := constraints/c3d_tile.sdc
TILE_DEFINES ?=
TILE_FLOW := flow/c3d_tile/setup.tcl $(wildcard flow/lib/*.tcl)

# synthesis
$(TILE_DIR)/1_synth/synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl designs/$(TILE_DESIGN).json
	mkdir -p $(TILE_DIR)
	$(call synthesize,$(TILE),$(TILE_DIR)/1_synth,$(TILE_RTL),$(TILE_DEFINES),$(TILE_SDC))
	python3 scripts/vt_share.py $@ | tee $(TILE_DIR)/1_synth/vt_share.txt

# the same RTL at eight lanes, for its cell count
build/c3d_tile_lanes8/1_synth/synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p build/c3d_tile_lanes8
	$(call synthesize,$(TILE),build/c3d_tile_lanes8/1_synth,$(TILE_RTL),C3D_LANES=8,$(TILE_SDC))
	python3 scripts/vt_share.py $@ | tee build/c3d_tile_lanes8/1_synth/vt_share.txt

# floorplan, power grid, pins and scan flops; a derivative brings its own outline
TILE_FLOORPLAN ?= flow/c3d_tile/floorplan.tcl
$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/1_synth/synth.v $(TILE_FLOORPLAN) flow/c3d_tile/pdn.tcl \
    flow/c3d_tile/pin_order.txt $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) $(call layout,$(TILE_FLOORPLAN),$(TILE_DIR)/2_floorplan.log)
	$(call check_unmatched,$(TILE_DIR)/2_floorplan.log)

# global placement and scan chains
$(TILE_DIR)/3_1_global.odb: $(TILE_DIR)/2_floorplan.odb flow/c3d_tile/global_place.tcl $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile/global_place.tcl,$(TILE_DIR)/3_1_global.log)
	$(call check_unmatched,$(TILE_DIR)/3_1_global.log)
	python3 scripts/vt_share.py $(TILE_DIR)/3_1_global.v | tee $(TILE_DIR)/3_1_global.vt.txt

# repair and detailed placement
$(TILE_DIR)/3_place.odb: $(TILE_DIR)/3_1_global.odb flow/c3d_tile/place.tcl $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile/place.tcl,$(TILE_DIR)/3_place.log)
	$(call check_unmatched,$(TILE_DIR)/3_place.log)
	python3 scripts/vt_share.py $(TILE_DIR)/3_place.v | tee $(TILE_DIR)/3_place.vt.txt

# clock tree, then setup and hold repair at the slow and fast corners
TILE_TREE_CLUSTER :=
$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.odb flow/c3d_tile/clock.tcl $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) TREE_SINK_CLUSTER="$(TILE_TREE_CLUSTER)" $(call layout,flow/c3d_tile/clock.tcl,$(TILE_DIR)/4_cts.log)
	$(call check_unmatched,$(TILE_DIR)/4_cts.log)

# global route and repair on its wires, judged before the detailed route
$(TILE_DIR)/5_1_grt.odb: $(TILE_DIR)/4_cts.odb flow/c3d_tile/global_route.tcl $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile/global_route.tcl,$(TILE_DIR)/5_1_grt.log)
	$(call check_unmatched,$(TILE_DIR)/5_1_grt.log)

# detailed route, which must leave no violation
$(TILE_DIR)/5_2_route.odb: $(TILE_DIR)/5_1_grt.odb flow/c3d_tile/route.tcl $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile/route.tcl,$(TILE_DIR)/5_2_route.log)
	$(call check_unmatched,$(TILE_DIR)/5_2_route.log)
	test ! -s $(TILE_DIR)/5_2_route.drc || (grep -c '^violation' $(TILE_DIR)/5_2_route.drc; exit 1)

# repair of the last timing and electrical violations on the extracted wires, if any
$(TILE_DIR)/5_3_eco.odb: $(TILE_DIR)/5_2_route.odb flow/c3d_tile/eco.tcl $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile/eco.tcl,$(TILE_DIR)/5_3_eco.log)
	$(call check_unmatched,$(TILE_DIR)/5_3_eco.log)
	test ! -s $(TILE_DIR)/5_3_eco.drc || (grep -c '^violation' $(TILE_DIR)/5_3_eco.drc; exit 1)

# threshold voltage recovery on cells with setup slack to spare, in the same footprints, where a release asks for it
RECOVER_MARGIN ?= 40
$(TILE_DIR)/5_4_recover.odb: $(TILE_DIR)/5_3_eco.odb flow/c3d_tile/recover.tcl flow/c3d_tile/recover_apply.tcl \
    $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) RECOVER_MARGIN=$(RECOVER_MARGIN) $(call layout,flow/c3d_tile/recover.tcl,$(TILE_DIR)/5_4_recover_swaps.log)
	BUILD_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile/recover_apply.tcl,$(TILE_DIR)/5_4_recover.log)
	$(call check_unmatched,$(TILE_DIR)/5_4_recover.log)
	grep -h -E "FLW-004[0-2]" $(TILE_DIR)/5_4_recover_swaps.log $(TILE_DIR)/5_4_recover.log

# fillers, then the database and DEF that the sign-off reads
TILE_FINISH_FROM := 5_3_eco
$(TILE_DIR)/final.odb: $(TILE_DIR)/$(TILE_FINISH_FROM).odb flow/c3d_tile/finish.tcl $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) FINISH_FROM=$(TILE_FINISH_FROM) $(call layout,flow/c3d_tile/finish.tcl,$(TILE_DIR)/final.log)
	$(call check_unmatched,$(TILE_DIR)/final.log)
	python3 scripts/vt_share.py $(TILE_DIR)/final.v | tee $(TILE_DIR)/final.vt.txt
$(TILE_DIR)/final.def: $(TILE_DIR)/final.odb

# GDS: the DEF with the kit's cell layouts as instances; the memories have no layout and stay empty cells
export RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(KIT_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb flow/c3d_tile/stream.py
	DESIGN=$(TILE) DEF=$(TILE_DIR)/final.def GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  ALLOW_EMPTY='(fakeram|fakeregfile)_.*' $(PINNED) klayout -zz -r flow/c3d_tile/stream.py > $(TILE_DIR)/stream.log 2>&1 \
	  || (tail -20 $(TILE_DIR)/stream.log; exit 1)
	tail -1 $(TILE_DIR)/stream.log

# views for the top: an abstract and a timing view of each corner, one corner a session, from the SDC without
# its driving cells, which the timing model would count into every arc
TILE_VIEWS := $(TILE_DIR)/views
$(TILE_VIEWS)/c3d_tile.sdc: $(TILE_SDC)
	mkdir -p $(TILE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS)/c3d_tile_%.lib: $(TILE_DIR)/final.odb $(TILE_VIEWS)/c3d_tile.sdc flow/c3d_tile/views.tcl
	BUILD_DIR=$(TILE_DIR) VIEWS_DIR=$(TILE_VIEWS) VIEWS_SDC=$(TILE_VIEWS)/c3d_tile.sdc CORNER_TAG=$* \
	  CORNER=$(if $(filter ss,$*),slow,$(if $(filter tt,$*),typical,fast)) \
	  $(call layout,flow/c3d_tile/views.tcl,$(TILE_VIEWS)/$*.log)
	$(call check_unmatched,$(TILE_VIEWS)/$*.log)

$(TILE_VIEWS)/c3d_tile.lef: $(TILE_VIEWS)/c3d_tile_ss.lib

# picture of the routed tile for the documents, in the top's indexed colours to stay small
doc/images/c3d_tile_routed.png: $(TILE_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(TILE_DIR)/final.def PICTURE=$(TILE_DIR)/final.png $(call picture,flow/lib/picture.tcl,$(TILE_DIR)/final_picture.log)
	klayout -zz -rd source=$(TILE_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py

# equivalence of the globally placed netlist, with scan held off, to the RTL
$(TILE_DIR)/equiv.log: $(TILE_DIR)/3_1_global.odb tools/equiv.sh tools/equiv.yaml
	$(call equivalence,$(TILE),$(TILE_DIR)/equiv,$(TILE_DIR)/3_1_global.v,$(TILE_DIR)/1_synth/stages,$(TILE_RTL),$(TILE_DEFINES),scan_out,scan_en: 0)

# picture of the placed tile
$(TILE_DIR)/3_place.png: $(TILE_DIR)/3_place.odb flow/lib/picture.tcl
	DEF=$(TILE_DIR)/3_place.def PICTURE=$@ $(call picture,flow/lib/picture.tcl,$(TILE_DIR)/picture.log)

.PHONY: tile-synth tile-lanes8 tile-floorplan tile-place tile-picture ci-tile early-tile tile-cts tile-global-route \
  tile-route tile-eco tile-gds tile-views tile-routed-picture signoff-tile signoff-tile-timing
tile-synth: $(TILE_DIR)/1_synth/synth.v
tile-lanes8: build/c3d_tile_lanes8/1_synth/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-picture: $(TILE_DIR)/3_place.png
tile-cts: $(TILE_DIR)/4_cts.odb
tile-global-route: $(TILE_DIR)/5_1_grt.odb
tile-route: $(TILE_DIR)/5_2_route.odb
tile-eco: $(TILE_DIR)/5_3_eco.odb
tile-gds: $(TILE_DIR)/final.gds
tile-views: $(TILE_VIEWS)/c3d_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/c3d_tile_$(corner).lib)
tile-routed-picture: doc/images/c3d_tile_routed.png

# CI: the flow through global placement with its checks, then the proof of that netlist
ci-tile: $(TILE_DIR)/3_1_global.odb $(TILE_DIR)/equiv.log

# constraints and taps of the globally placed tile, judged by the sign-off
TILE_EARLY_DEF ?= $(TILE_DIR)/3_1_global.def
early-tile: $(TILE_DIR)/3_1_global.odb
	signoff run signoff/$(TILE).toml --early $(TILE_EARLY_DEF) --out build/signoff/$(TILE).early

CI_TARGETS += ci-tile early-tile

# the whole sign-off of the routed tile, and its timing groups alone between layouts
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff-tile: $(TILE_DIR)/final.gds $(TILE_DIR)/final.def
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(TILE).full
signoff-tile-timing: $(TILE_DIR)/final.def
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_CORES) --only slack,electrical,clocks --out build/signoff/$(TILE).timing
