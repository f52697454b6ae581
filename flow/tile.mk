TILE := c3d_tile
TILE_DIR := build/c3d_tile
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TILE).json'))['files']))")
TILE_SDC := constraints/c3d_tile.sdc
TILE_DEFINES ?=
TILE_FLOW := flow/c3d_tile/setup.tcl $(wildcard flow/lib/*.tcl)

# synthesis
$(TILE_DIR)/1_synth/synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl designs/$(TILE).json
	mkdir -p $(TILE_DIR)
	$(call synthesize,$(TILE),$(TILE_DIR)/1_synth,$(TILE_RTL),$(TILE_DEFINES),$(TILE_SDC))
	python3 scripts/vt_share.py $@ | tee $(TILE_DIR)/1_synth/vt_share.txt

# the same RTL at eight lanes, for its cell count
build/c3d_tile_lanes8/1_synth/synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p build/c3d_tile_lanes8
	$(call synthesize,$(TILE),build/c3d_tile_lanes8/1_synth,$(TILE_RTL),C3D_LANES=8,$(TILE_SDC))
	python3 scripts/vt_share.py $@ | tee build/c3d_tile_lanes8/1_synth/vt_share.txt

# floorplan, power grid, pins and scan flops
$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/1_synth/synth.v flow/c3d_tile/floorplan.tcl flow/c3d_tile/pdn.tcl \
    flow/c3d_tile/pin_order.txt $(TILE_FLOW)
	BUILD_DIR=$(TILE_DIR) $(call layout,flow/c3d_tile/floorplan.tcl,$(TILE_DIR)/2_floorplan.log)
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

# equivalence of the globally placed netlist, with scan held off, to the RTL
$(TILE_DIR)/equiv.log: $(TILE_DIR)/3_1_global.odb tools/equiv.sh tools/equiv.yaml
	$(call equivalence,$(TILE),$(TILE_DIR)/equiv,$(TILE_DIR)/3_1_global.v,$(TILE_DIR)/1_synth/stages,$(TILE_RTL),$(TILE_DEFINES),scan_out,scan_en: 0)

# picture of the placed tile
$(TILE_DIR)/3_place.png: $(TILE_DIR)/3_place.odb flow/lib/picture.tcl
	DEF=$(TILE_DIR)/3_place.def PICTURE=$@ $(call picture,flow/lib/picture.tcl,$(TILE_DIR)/picture.log)

.PHONY: tile-synth tile-lanes8 tile-floorplan tile-place tile-picture ci-tile early-tile
tile-synth: $(TILE_DIR)/1_synth/synth.v
tile-lanes8: build/c3d_tile_lanes8/1_synth/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-picture: $(TILE_DIR)/3_place.png

# CI: the flow through global placement with its checks, then the proof of that netlist
ci-tile: $(TILE_DIR)/3_1_global.odb $(TILE_DIR)/equiv.log

# constraints and taps of the globally placed tile, judged by the sign-off
TILE_EARLY_DEF ?= $(TILE_DIR)/3_1_global.def
early-tile: $(TILE_DIR)/3_1_global.odb
	signoff run signoff/$(TILE).toml --early $(TILE_EARLY_DEF) --out build/signoff/$(TILE).early

CI_TARGETS += ci-tile early-tile
