TOP := c3d_top
TOP_DIR := build/c3d_top
TOP_DESIGN := $(TOP)
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP_DESIGN).json'))['files']))")
TOP_SDC := constraints/c3d_top_func.sdc constraints/c3d_top_shift.sdc constraints/c3d_top.sdc
TOP_FLOW := flow/c3d_top/setup.tcl flow/c3d_top/tile_clock.tcl $(wildcard flow/lib/*.tcl)

# tile views
# The top is built on the routed tile's own views, the same that its sign-off reads, so that its tree meets each
# tile's clock pin with the tile's final insertion delay.
TOP_VIEWS := $(TILE_FINAL_DIR)/views
TOP_TILE_LEF := $(TOP_VIEWS)/c3d_tile.lef
TOP_TILE_LIBS := $(TOP_VIEWS)/c3d_tile_ss.lib $(TOP_VIEWS)/c3d_tile_tt.lib $(TOP_VIEWS)/c3d_tile_ff.lib

# The top's steps see the tile as a macro, by its LEF and its slow view. Their prerequisites keep the kit's lists.
TOP_STEPS := $(TOP_DIR)/1_synth/synth.v $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_1_global.odb $(TOP_DIR)/3_place.odb \
  $(TOP_DIR)/3_place.png check-constraints-selftest
TOP_LATE_STEPS := $(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_3_eco.odb \
  $(TOP_DIR)/5_4_recover.odb $(TOP_DIR)/final.odb \
  $(TOP_DIR)/final.gds doc/images/c3d_top_routed.png
$(TOP_STEPS) $(TOP_LATE_STEPS): private CELL_LEFS += $(TOP_TILE_LEF)
$(TOP_STEPS) $(TOP_LATE_STEPS): private SLOW_LIBS += $(TOP_VIEWS)/c3d_tile_ss.lib
$(TOP_LATE_STEPS): private TYPICAL_LIBS += $(TOP_VIEWS)/c3d_tile_tt.lib
$(TOP_LATE_STEPS): private FAST_LIBS += $(TOP_VIEWS)/c3d_tile_ff.lib

# synthesis, with the tile as a black box: its view takes the place of its RTL
$(TOP_DIR)/1_synth/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl designs/$(TOP_DESIGN).json $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
	mkdir -p $(TOP_DIR)
	$(call synthesize,$(TOP),$(TOP_DIR)/1_synth,$(TOP_RTL),,constraints/c3d_top_func.sdc)
	python3 scripts/vt_share.py $@ | tee $(TOP_DIR)/1_synth/vt_share.txt

# the top's pin places, those of release 1.0 unless a derivative brings its own
TOP_PIN_PLACES ?= flow/c3d_top/pin_places.csv

# floorplan: die from the tile outline, tiles, keep-out, taps, power grid, pins and scan flops
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth/synth.v flow/c3d_top/floorplan.tcl flow/c3d_top/pdn.tcl $(TOP_FLOW) \
    $(TOP_PIN_PLACES)
	BUILD_DIR=$(TOP_DIR) PIN_PLACES=$(TOP_PIN_PLACES) $(call layout,flow/c3d_top/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)
	$(call check_unmatched,$(TOP_DIR)/2_floorplan.log)

# exchange fences, global placement and scan chains
$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_floorplan.odb flow/c3d_top/global_place.tcl flow/c3d_top/scan.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) $(call layout,flow/c3d_top/global_place.tcl,$(TOP_DIR)/3_1_global.log)
	$(call check_unmatched,$(TOP_DIR)/3_1_global.log)

# repair, detailed placement and the exchange hops
TOP_SCAN_ENTRY_BUFFERS := 1
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_1_global.odb flow/c3d_top/place.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) SCAN_ENTRY_BUFFERS=$(TOP_SCAN_ENTRY_BUFFERS) $(call layout,flow/c3d_top/place.tcl,$(TOP_DIR)/3_place.log)
	$(call check_unmatched,$(TOP_DIR)/3_place.log)
	python3 scripts/vt_share.py $(TOP_DIR)/3_place.v | tee $(TOP_DIR)/3_place.vt.txt
	cat $(TOP_DIR)/3_place.exchange.rpt

# picture of the placed top, also kept in the documents
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/lib/picture.tcl
	DEF=$(TOP_DIR)/3_place.def PICTURE=$@ $(call picture,flow/lib/picture.tcl,$(TOP_DIR)/picture.log)
	cp $@ doc/images/c3d_top_placed.png

# floorplan targets of both levels
TILE_OUTLINE_CHECK ?=
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --tile $(TILE_DIR)/3_place.def --lef $(CELL_LEFS) $(TOP_TILE_LEF) \
  --top-settings flow/c3d_top/setup.tcl --tile-settings $(TILE_FLOORPLAN) \
  --tile-pin-order flow/c3d_tile/pin_order.txt $(TILE_OUTLINE_CHECK)
check-floorplan: $(TOP_DIR)/3_place.odb $(TILE_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) --top $(TOP_DIR)/3_place.def

# the top's pins against the places of release 1.0, on the floorplan and on the routed top
check_top_pins = python3 scripts/pin_places.py $(1) --out $(2) --source $(1) && \
  diff <(grep -v '^\#' $(TOP_PIN_PLACES)) <(grep -v '^\#' $(2)) && echo "top pins: all as released, in $(1)"
.PHONY: check-top-pins check-top-pins-floorplan check-top-pins-selftest
check-top-pins: $(RELEASE_TOP_DIR)/final.odb
	$(call check_top_pins,$(RELEASE_TOP_DIR)/final.def,$(RELEASE_TOP_DIR)/final.pins.csv)
check-top-pins-floorplan: $(TOP_DIR)/2_floorplan.odb
	$(call check_top_pins,$(TOP_DIR)/2_floorplan.def,$(TOP_DIR)/2_floorplan.pins.csv)

# The check must fail on a copy of the floorplan with in_last one track higher, and name that pin.
check-top-pins-selftest: $(TOP_DIR)/2_floorplan.odb
	awk '/^    - in_last /{pin = 1} pin && /PLACED/{$$5 = $$5 + 96; pin = 0} {print}' $(TOP_DIR)/2_floorplan.def \
	  > $(TOP_DIR)/pins_bad.def
	! ($(call check_top_pins,$(TOP_DIR)/pins_bad.def,$(TOP_DIR)/pins_bad.csv)) > $(TOP_DIR)/pins_bad.log
	grep -q "^> in_last,west,M6,$$(awk -F, '$$1 == "in_last" {printf "%.3f", $$4 + 0.096}' $(TOP_PIN_PLACES))," \
	  $(TOP_DIR)/pins_bad.log
	cat $(TOP_DIR)/pins_bad.log

# The check must fail on a copy of the placed top with the faults that tests/cases/floorplan_bad/make_bad.py
# plants, and name each of them.
check-floorplan-selftest: $(TOP_DIR)/3_place.odb $(TILE_DIR)/3_place.odb
	python3 tests/cases/floorplan_bad/make_bad.py $(TOP_DIR)/3_place.def $(TOP_DIR)/floorplan_bad.def
	! $(CHECK_FLOORPLAN) --top $(TOP_DIR)/floorplan_bad.def > $(TOP_DIR)/floorplan_bad.log
	while read -r fault; do grep -qF -- "$$fault" $(TOP_DIR)/floorplan_bad.log || { echo "not found: $$fault"; exit 1; }; done \
	  < tests/cases/floorplan_bad/expected.txt
	cat $(TOP_DIR)/floorplan_bad.log

# The constraint check must fail on a copy of the functional constraints in which in_valid has no input delay,
# since only the reset pins of the crossing list may stay unclocked, and name the input.
CONSTRAINTS_BAD := $(TOP_DIR)/constraints_bad
check-constraints-selftest: $(TOP_DIR)/3_1_global.odb flow/c3d_top/check_constraints.tcl
	rm -rf $(CONSTRAINTS_BAD)
	mkdir -p $(CONSTRAINTS_BAD)
	cp constraints/c3d_top_func.sdc $(CONSTRAINTS_BAD)/
	sed 's/{in_valid in_data/{in_data/' constraints/c3d_top.sdc > $(CONSTRAINTS_BAD)/c3d_top.sdc
	! grep -q in_valid $(CONSTRAINTS_BAD)/c3d_top.sdc
	! BUILD_DIR=$(CONSTRAINTS_BAD) CHECK_DB=$< CHECK_SDC=$(CONSTRAINTS_BAD)/c3d_top_func.sdc \
	  $(call layout,flow/c3d_top/check_constraints.tcl,$(CONSTRAINTS_BAD).log)
	$(call expect,tests/cases/constraints_bad/expected.txt,$(CONSTRAINTS_BAD).log)

# clock trees, setup and hold repair at every corner, detailed placement
# the hold reserve of the tiles' inputs, in ps beyond the clock's uncertainty, where a grade asks for one
TOP_TILE_INPUT_RESERVE :=
# the tiles' clock pins on a symmetric tree of their own, where a release asks for it (symmetric)
TOP_TILE_CLOCK_TREE :=
# the hold reserve of the tiles' outputs in ps, where a release sets one other than the setup's 60 ps
TOP_TILE_OUTPUT_RESERVE :=
# the sizes that the row buffers of the tiles' tree may take in its rows form, where a release names fewer
TOP_TILE_CLOCK_ROW_SIZES :=
# the buffer of the tiles' own tree below its root, where a release names one
TOP_TILE_CLOCK_BUFFER :=
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb flow/c3d_top/clock.tcl $(TOP_FLOW) $(TOP_TILE_LIBS)
	BUILD_DIR=$(TOP_DIR) TILE_INPUT_RESERVE=$(TOP_TILE_INPUT_RESERVE) TILE_OUTPUT_RESERVE=$(TOP_TILE_OUTPUT_RESERVE) \
	  TILE_CLOCK_TREE=$(TOP_TILE_CLOCK_TREE) TILE_CLOCK_ROW_SIZES="$(TOP_TILE_CLOCK_ROW_SIZES)" \
	  TILE_CLOCK_BUFFER=$(TOP_TILE_CLOCK_BUFFER) \
	  $(call layout,flow/c3d_top/clock.tcl,$(TOP_DIR)/4_cts.log)
	$(call check_unmatched,$(TOP_DIR)/4_cts.log)
	cat $(TOP_DIR)/4_cts.clock.rpt

# global route and repair on its wires; it fails on overflow, or where setup is far from met
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/c3d_top/global_route.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) TILE_INPUT_RESERVE=$(TOP_TILE_INPUT_RESERVE) TILE_OUTPUT_RESERVE=$(TOP_TILE_OUTPUT_RESERVE) \
	  $(call layout,flow/c3d_top/global_route.tcl,$(TOP_DIR)/5_1_grt.log)
	$(call check_unmatched,$(TOP_DIR)/5_1_grt.log)

# detailed route
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb flow/c3d_top/route.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) $(call layout,flow/c3d_top/route.tcl,$(TOP_DIR)/5_route.log)
	$(call check_unmatched,$(TOP_DIR)/5_route.log)
	test ! -s $(TOP_DIR)/5_route.drc.rpt || (grep -c '^violation' $(TOP_DIR)/5_route.drc.rpt; exit 1)

# repair on the extracted wires of the routed top, passed through unchanged where nothing fails
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_route.odb flow/c3d_top/eco.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) TILE_INPUT_RESERVE=$(TOP_TILE_INPUT_RESERVE) TILE_OUTPUT_RESERVE=$(TOP_TILE_OUTPUT_RESERVE) \
	  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  $(call layout,flow/c3d_top/eco.tcl,$(TOP_DIR)/5_3_eco.log)
	$(call check_unmatched,$(TOP_DIR)/5_3_eco.log)
	test ! -s $(TOP_DIR)/5_3_eco.drc.rpt || (grep -c '^violation' $(TOP_DIR)/5_3_eco.drc.rpt; exit 1)

# threshold voltage recovery on cells with setup slack to spare, where a release asks for it
$(TOP_DIR)/5_4_recover.odb: $(TOP_DIR)/5_3_eco.odb flow/c3d_top/recover.tcl flow/c3d_top/recover_apply.tcl \
    flow/lib/recover.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) RECOVER_MARGIN=$(RECOVER_MARGIN) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  $(call layout,flow/c3d_top/recover.tcl,$(TOP_DIR)/5_4_recover_swaps.log)
	BUILD_DIR=$(TOP_DIR) $(call layout,flow/c3d_top/recover_apply.tcl,$(TOP_DIR)/5_4_recover.log)
	$(call check_unmatched,$(TOP_DIR)/5_4_recover.log)
	grep -h -E "FLW-004[0-2]" $(TOP_DIR)/5_4_recover_swaps.log $(TOP_DIR)/5_4_recover.log

# fill, the final database, DEF, netlist and extracted timing
TOP_FINISH_FROM := 5_3_eco
$(TOP_DIR)/final.odb: $(TOP_DIR)/$(TOP_FINISH_FROM).odb flow/c3d_top/finish.tcl $(TOP_FLOW)
	BUILD_DIR=$(TOP_DIR) FINISH_FROM=$(TOP_FINISH_FROM) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules $(call layout,flow/c3d_top/finish.tcl,$(TOP_DIR)/final.log)
	$(call check_unmatched,$(TOP_DIR)/final.log)
	python3 scripts/vt_share.py $(TOP_DIR)/final.v | tee $(TOP_DIR)/final.vt.txt
	cat $(TOP_DIR)/final.clock.rpt $(TOP_DIR)/final.exchange.rpt
$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

# GDS of the top with the cells' and the tile's layouts merged in. KLayout reads the LEF files that its
# technology file names, counted from the DEF's folder, so a run-time copy names them by full path.
TILE_GDS := $(TILE_FINAL_DIR)/final.gds
KLAYOUT_TECH := $(KIT_DIR)/KLayout/asap7.lyt
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP_DIR)/klayout.lyt: $(KLAYOUT_TECH) $(TOP_TILE_LEF)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_TILE_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_DIR)/klayout.lyt $(wildcard $(TILE_GDS))
	GDS_ALLOW_EMPTY='$(if $(wildcard $(TILE_GDS)),fakeram.*|fakeregfile.*,c3d_tile|fakeram.*|fakeregfile.*)' $(PINNED) \
	  klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(KIT_GDS) $(wildcard $(TILE_GDS))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/gds.log; rm -f $@; exit 1)
	grep -E 'ERROR|WARNING' $(TOP_DIR)/gds.log || true

# picture of the routed top
doc/images/c3d_top_routed.png: $(TOP_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(TOP_DIR)/final.def PICTURE=$(TOP_DIR)/final.png $(call picture,flow/lib/picture.tcl,$(TOP_DIR)/picture.log)
	klayout -zz -rd source=$(TOP_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py

# Flat timing of both levels: the sign-off's final netlists and parasitics where its runs have written them, else
# the layout's own. Without either level's parasitics the check fails.
FLAT_DIR := build/flat_timing
TOP_SIGNOFF_OUT ?= build/signoff/$(notdir $(RELEASE_TOP_DIR)).full
TILE_SIGNOFF_OUT ?= build/signoff/$(notdir $(RELEASE_TILE_DIR)).full
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_SIGNOFF_OUT)/layout/final.v) $(RELEASE_TOP_DIR)/final.v)
FLAT_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_SIGNOFF_OUT)/layout/final.v) $(RELEASE_TILE_DIR)/final.v)
flat_spef = $(firstword $(wildcard $(1)/parasitics/$(2).spef) $(3))
FLAT_CHECKS := func_slow func_fast shift_slow shift_fast

$(FLAT_DIR)/%.pass: scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(TOP_SDC)
	mkdir -p $(FLAT_DIR)
	rm -f $@
	$(eval mode := $(word 1,$(subst _, ,$*)))
	$(eval corner := $(word 2,$(subst _, ,$*)))
	$(eval corner_tag := $(if $(filter slow,$(corner)),SS,FF))
	FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_SETUP=$(if $(filter slow,$(corner)),1,0) \
	  FLAT_SDC=$(or $(FLAT_SDC),constraints/c3d_top_$(mode).sdc) FLAT_REPORT=$(FLAT_DIR)/$*.rpt \
	  FLAT_LIBS="$(if $(filter slow,$(corner)),$(SLOW_LIBS),$(FAST_LIBS))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_spef,$(TOP_SIGNOFF_OUT),$(corner_tag),$(RELEASE_TOP_DIR)/final.spef) \
	  FLAT_TILE_SPEF=$(call flat_spef,$(TILE_SIGNOFF_OUT),$(corner_tag),$(wildcard $(RELEASE_TILE_DIR)/final.spef)) \
	  $(PINNED) sta -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || (tail -5 $(FLAT_DIR)/$*.log; exit 1)
	touch $@

flat-timing: $(foreach check,$(FLAT_CHECKS),$(FLAT_DIR)/$(check).pass)
	grep -h -E "^flat timing|FLAT TIMING|worst setup" $(FLAT_DIR)/*.rpt

# The flat timing must fail on the functional constraints with the clock tightened to 700 ps, and without the
# tile's parasitics, as after a tile sign-off run that stopped before its extraction.
flat-timing-selftest: scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)
	! C3D_PERIOD_PS=700 $(MAKE) --no-print-directory $(FLAT_DIR)/tight_slow.pass FLAT_SDC=constraints/c3d_top_func.sdc
	grep -F "FLAT TIMING FAIL (tight, slow)" $(FLAT_DIR)/tight_slow.rpt
	! $(MAKE) --no-print-directory $(FLAT_DIR)/unannotated_slow.pass FLAT_SDC=constraints/c3d_top_func.sdc \
	  TILE_SIGNOFF_OUT=$(FLAT_DIR)/no_tile_run
	grep -F "no parasitics of the tile" $(FLAT_DIR)/unannotated_slow.rpt

# The full sign-off of the top, which needs the tile's own full run on the same GDS and RTL.
signoff-top: $(TOP_DIR)/final.gds
	$(PINNED) signoff run signoff/$(TOP).toml --out build/signoff/$(TOP).full -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: top-views top-synth top-floorplan top-global top-place top-picture top-cts top-grt top-route top-gds flat-timing flat-timing-selftest signoff-top top-eco ci-top early-top check-floorplan check-floorplan-selftest check-constraints-selftest
top-views: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
top-synth: $(TOP_DIR)/1_synth/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-global: $(TOP_DIR)/3_1_global.odb
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_DIR)/3_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-route: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds doc/images/c3d_top_routed.png

# CI: the top through global placement with its checks, and the floorplan targets of both placed levels
ci-top: $(TOP_DIR)/3_1_global.odb

# constraints and taps of the globally placed top, judged by the sign-off
early-top: $(TOP_DIR)/3_1_global.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/3_1_global.def --out build/signoff/$(TOP).early

CI_TARGETS += ci-top early-top check-floorplan check-floorplan-selftest check-constraints-selftest \
  check-top-pins-floorplan check-top-pins-selftest
