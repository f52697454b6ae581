TOP := c3d_top
TOP_DIR := build/c3d_top
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP).json'))['files']))")
TOP_SDC := constraints/c3d_top_func.sdc constraints/c3d_top_shift.sdc constraints/c3d_top.sdc
TOP_FLOW := flow/c3d_top/setup.tcl $(wildcard flow/lib/*.tcl)

# tile views
# Written from the tile's placed database, one corner a session, from its SDC without the driving cells, which the
# timing model would count into every arc. TILE_VIEW_STAGE=2_floorplan takes the tile's floorplan instead.
TILE_VIEW_STAGE ?= 3_place
TOP_VIEWS := $(TOP_DIR)/tile
TOP_TILE_LEF := $(TOP_VIEWS)/c3d_tile.lef
TOP_TILE_LIBS := $(TOP_VIEWS)/c3d_tile_ss.lib $(TOP_VIEWS)/c3d_tile_tt.lib $(TOP_VIEWS)/c3d_tile_ff.lib

$(TOP_VIEWS)/c3d_tile.sdc: $(TILE_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/c3d_tile_%.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TOP_VIEWS)/c3d_tile.sdc flow/c3d_top/abstract.tcl
	BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(TOP_VIEWS) TILE_DB=$< TILE_SDC=$(TOP_VIEWS)/c3d_tile.sdc CORNER_TAG=$* \
	  CORNER=$(if $(filter ss,$*),slow,$(if $(filter tt,$*),typical,fast)) \
	  $(call layout,flow/c3d_top/abstract.tcl,$(TOP_VIEWS)/$*.log)
	$(call check_unmatched,$(TOP_VIEWS)/$*.log)

$(TOP_TILE_LEF): $(TOP_VIEWS)/c3d_tile_ss.lib

# The top's steps see the tile as a macro, by its LEF and its slow view. Their prerequisites keep the kit's lists.
TOP_STEPS := $(TOP_DIR)/1_synth/synth.v $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_1_global.odb $(TOP_DIR)/3_place.odb \
  $(TOP_DIR)/3_place.png
$(TOP_STEPS): private CELL_LEFS += $(TOP_TILE_LEF)
$(TOP_STEPS): private SLOW_LIBS += $(TOP_VIEWS)/c3d_tile_ss.lib

# synthesis, with the tile as a black box: its view takes the place of its RTL
$(TOP_DIR)/1_synth/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl designs/$(TOP).json $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
	mkdir -p $(TOP_DIR)
	$(call synthesize,$(TOP),$(TOP_DIR)/1_synth,$(TOP_RTL),,constraints/c3d_top_func.sdc)
	python3 scripts/vt_share.py $@ | tee $(TOP_DIR)/1_synth/vt_share.txt

# floorplan: die from the tile outline, tiles, keep-out, taps, power grid, pins and scan flops
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth/synth.v flow/c3d_top/floorplan.tcl flow/c3d_top/pdn.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) $(call layout,flow/c3d_top/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)
	$(call check_unmatched,$(TOP_DIR)/2_floorplan.log)

# exchange fences, global placement and scan chains
$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_floorplan.odb flow/c3d_top/global_place.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) $(call layout,flow/c3d_top/global_place.tcl,$(TOP_DIR)/3_1_global.log)
	$(call check_unmatched,$(TOP_DIR)/3_1_global.log)

# repair, detailed placement and the exchange hops
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_1_global.odb flow/c3d_top/place.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) $(call layout,flow/c3d_top/place.tcl,$(TOP_DIR)/3_place.log)
	$(call check_unmatched,$(TOP_DIR)/3_place.log)
	python3 scripts/vt_share.py $(TOP_DIR)/3_place.v | tee $(TOP_DIR)/3_place.vt.txt
	cat $(TOP_DIR)/3_place.exchange.rpt

# picture of the placed top, also kept in the documents
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/lib/picture.tcl
	DEF=$(TOP_DIR)/3_place.def PICTURE=$@ $(call picture,flow/lib/picture.tcl,$(TOP_DIR)/picture.log)
	cp $@ doc/images/c3d_top_placed.png

# floorplan targets of both levels
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --tile $(TILE_DIR)/3_place.def --lef $(CELL_LEFS) $(TOP_TILE_LEF) \
  --top-settings flow/c3d_top/setup.tcl --tile-settings flow/c3d_tile/floorplan.tcl \
  --tile-pin-order flow/c3d_tile/pin_order.txt
check-floorplan: $(TOP_DIR)/3_place.odb $(TILE_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) --top $(TOP_DIR)/3_place.def

# The check must fail on a copy of the placed top with the faults that tests/cases/floorplan_bad/make_bad.py
# plants, and name each of them.
check-floorplan-selftest: $(TOP_DIR)/3_place.odb $(TILE_DIR)/3_place.odb
	python3 tests/cases/floorplan_bad/make_bad.py $(TOP_DIR)/3_place.def $(TOP_DIR)/floorplan_bad.def
	! $(CHECK_FLOORPLAN) --top $(TOP_DIR)/floorplan_bad.def > $(TOP_DIR)/floorplan_bad.log
	while read -r fault; do grep -qF -- "$$fault" $(TOP_DIR)/floorplan_bad.log || { echo "not found: $$fault"; exit 1; }; done \
	  < tests/cases/floorplan_bad/expected.txt
	cat $(TOP_DIR)/floorplan_bad.log

.PHONY: top-views top-synth top-floorplan top-global top-place top-picture ci-top early-top check-floorplan check-floorplan-selftest
top-views: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
top-synth: $(TOP_DIR)/1_synth/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-global: $(TOP_DIR)/3_1_global.odb
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_DIR)/3_place.png

# CI: the top through global placement with its checks, and the floorplan targets of both placed levels
ci-top: $(TOP_DIR)/3_1_global.odb

# constraints and taps of the globally placed top, judged by the sign-off
early-top: $(TOP_DIR)/3_1_global.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/3_1_global.def --out build/signoff/$(TOP).early

CI_TARGETS += ci-top early-top check-floorplan check-floorplan-selftest
