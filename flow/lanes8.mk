# release 4.0: the 8-lane derivative at 1.0 GHz
# The derivative's patch applies behind those of release 2.0 to copies of the released RTL and benches under
# build/lanes8, at every make call and written only where their content changes.
LANES8_DIR := build/lanes8
LANES8_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco/lanes8/*.patch))
LANES8_APPLY := $(shell python3 scripts/apply_patches.py --out $(LANES8_DIR) --source rtl --source tb $(LANES8_PATCHES) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(LANES8_APPLY))
endif

# Each reset pin's path inside the top is bounded to half the period, so that the chip has the other half.
LANES8_RESET_BOUND_PS := 500

# The top's spares stand as in release 2.0, moved with the spine's centre line (8.2 um west) and the channels:
# along both sides of the spine, in the middle channels, at the die-edge ends of three channels and on both sides
# of the keep-out beside the clock input.
LANES8_TOP_SPARE_KEEPOUT := 112.905 0 157.905 35
LANES8_TOP_SPARE_POINTS := $(foreach y,60 120 180 240 300 360 420,123,$(y) 149,$(y)) 30,217 80,217 190,217 240,217 \
  8,107 8,217 262,217 56,327 117,40 155,40

# The tiles' outputs are held to 25 ps beyond the clock's uncertainty in the top's hold repair, the spread of the
# capturing registers, in place of 60 ps: with the tiles' own clock tree, a top built with 60 ps left every tile
# output at least 83 ps outside the tile at FF in flat timing, and one built with 25 ps left 32.8 ps, with 991 hold
# buffers in place of 1,411.

# The layouts of release 4.0 come from the flows of both levels and the spare stages, run in a make of their own on
# the RTL above, in folders of their own, with the derivative's floorplans.
LANES8_TILE_DIR := build/c3d_tile_l8
LANES8_TOP_DIR := build/c3d_top_l8
RELEASE_4_0_TILE_DIR := build/c3d_tile_4_0
RELEASE_4_0_TOP_DIR := build/c3d_top_4_0
LANES8_MAKE = C3D_RESET_BOUND_PS=$(LANES8_RESET_BOUND_PS) $(MAKE) --no-print-directory \
  TILE_DESIGN=c3d_tile_l8 TILE_DIR=$(LANES8_TILE_DIR) TILE_FLOORPLAN=flow/c3d_tile_l8/floorplan.tcl \
  TILE_FINAL_DIR=$(LANES8_TILE_DIR) TILE_SPARE_BASE=$(LANES8_TILE_DIR) TILE_SPARE_DIR=$(RELEASE_4_0_TILE_DIR) \
  TOP_DESIGN=c3d_top_l8 TOP_DIR=$(LANES8_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_4_0_TOP_DIR) \
  TOP_PIN_PLACES=flow/c3d_top_l8/pin_places.csv \
  TILE_FINISH_FROM=5_4_recover TOP_FINISH_FROM=5_4_recover TOP_SCAN_ENTRY_BUFFERS=3 \
  TILE_TREE_CLUSTER="48 50" TOP_TILE_CLOCK_TREE=symmetric TOP_TILE_OUTPUT_RESERVE=25 \
  TILE_OUTLINE_CHECK="--tile-core 106.272 97.200 --tile-outline 107.352 98.280" \
  TOP_SPARE_KEEPOUT="$(LANES8_TOP_SPARE_KEEPOUT)" TOP_SPARE_POINTS="$(LANES8_TOP_SPARE_POINTS)"

# a stage of either level of release 4.0 by name, while working: make lanes8-step STEP=build/c3d_tile_l8/3_place.odb
.PHONY: lanes8-step
lanes8-step:
	$(LANES8_MAKE) $(STEP)

# the top's pin places, moved from those of release 1.0 with the spine's centre line and the middle channels, whose
# places the plan derives from the tile outline
flow/c3d_top_l8/pin_places.csv: flow/c3d_top/pin_places.csv scripts/shift_pin_places.py
	python3 scripts/shift_pin_places.py $< --dx -8.208 --dy -13.056 --span 210.792 222.720 \
	  --source "with the centre line of the spine 8.208 um west and that of the middle channels 13.056 um lower on the die of release 4.0" \
	  --out $@

.PHONY: l8-tile l8-tile-views l8-top l8-tile-spare l8-top-spare release-4-0-tile release-4-0
l8-tile:
	$(LANES8_MAKE) $(LANES8_TILE_DIR)/final.gds $(LANES8_TILE_DIR)/final.def
l8-tile-views: l8-tile
	$(LANES8_MAKE) tile-views
l8-top: l8-tile-views
	$(LANES8_MAKE) $(LANES8_TOP_DIR)/final.gds $(LANES8_TOP_DIR)/final.def
l8-tile-spare: l8-tile
	$(LANES8_MAKE) tile-spare-layout tile-spare-gds tile-spare-views
l8-top-spare: l8-top l8-tile-spare
	$(LANES8_MAKE) top-spare-layout top-spare-gds
release-4-0-tile: l8-tile-spare l8-tile-views
release-4-0: l8-top-spare

# sign-off of release 4.0, each level's full run beside its idle run, as for release 2.0
LANES8_SIGNOFF := build/signoff
.PHONY: signoff-tile-4-0 signoff-tile-4-0-idle signoff-top-4-0 signoff-top-4-0-idle signoff-checks-4-0 handoff-4-0 \
  handoff-doc-4-0
signoff-tile-4-0: l8-tile-spare
	signoff run signoff/c3d_tile_l8.toml -j $(SIGNOFF_4_0_CORES) $(SIGNOFF_FLAGS) --out $(LANES8_SIGNOFF)/c3d_tile_4_0.full
signoff-tile-4-0-idle: l8-tile-spare
	$(IDLE_PREFIX) signoff run signoff/c3d_tile_l8_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(LANES8_SIGNOFF)/c3d_tile_l8_idle.power
	python3 scripts/check_goals.py signoff/c3d_tile_l8_idle.toml $(LANES8_SIGNOFF)/c3d_tile_l8_idle.power/report.json
signoff-top-4-0: l8-top-spare
	signoff run signoff/c3d_top_l8.toml -j $(SIGNOFF_4_0_CORES) $(SIGNOFF_FLAGS) --out $(LANES8_SIGNOFF)/c3d_top_4_0.full
signoff-top-4-0-idle: l8-top-spare
	python3 scripts/idle_macro.py $(LANES8_SIGNOFF)/c3d_tile_l8_idle.power/report.json \
	  --out $(LANES8_SIGNOFF)/c3d_tile_l8_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_l8_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(LANES8_SIGNOFF)/c3d_top_l8_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_l8_idle.toml $(LANES8_SIGNOFF)/c3d_top_l8_idle.power/report.json

# the project's own checks and the hand-off on the layouts of release 4.0
LANES8_CHECKS_MAKE = $(LANES8_MAKE) RELEASE_TILE_DIR=$(RELEASE_4_0_TILE_DIR) RELEASE_TOP_DIR=$(RELEASE_4_0_TOP_DIR) \
  CHECKS_DIR=build/checks_4_0 FLAT_DIR=build/flat_timing_4_0 HANDOFF=build/handoff_4_0 HANDOFF_WORK=build/handoff_work_4_0
signoff-checks-4-0:
	$(LANES8_CHECKS_MAKE) signoff-checks check-floorplan-selftest check-top-pins-selftest
handoff-4-0:
	$(LANES8_CHECKS_MAKE) handoff
handoff-doc-4-0:
	$(LANES8_CHECKS_MAKE) handoff-doc

# Release 4.0 from a clean checkout: the tile to GDS with its spares and views, then the top's layout beside the
# tile's sign-off, then the top's sign-off beside both idle runs (on cores 8 to 14), and the project's own checks.
# Each sign-off takes the cores that the layout or the idle runs leave it after their first minutes.
SIGNOFF_4_0_CORES ?= 11
SIGNOFF_4_0_STEPS := release-4-0-tile signoff-4-0-top-and-tile signoff-4-0-top-and-idle signoff-checks-4-0
.PHONY: signoff-4-0 signoff-4-0-top-and-tile signoff-4-0-top-and-idle signoff-4-0-idle
signoff-4-0:
	status=0; for step in $(SIGNOFF_4_0_STEPS); do $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || status=1; done; \
	  exit $$status
signoff-4-0-top-and-tile:
	$(MAKE) --no-print-directory -j 2 --output-sync=target release-4-0 signoff-tile-4-0
signoff-4-0-top-and-idle:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-4-0 signoff-4-0-idle
signoff-4-0-idle:
	$(MAKE) --no-print-directory signoff-tile-4-0-idle
	$(MAKE) --no-print-directory signoff-top-4-0-idle

# CI: the function checks of release 4.0 at 8 lanes
.PHONY: ci-signoff-tile-4-0 ci-signoff-top-4-0
ci-signoff-tile-4-0:
	signoff run signoff/c3d_tile_l8.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out $(LANES8_SIGNOFF)/c3d_tile_4_0.ci
ci-signoff-top-4-0:
	signoff run signoff/c3d_top_l8.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out $(LANES8_SIGNOFF)/c3d_top_4_0.ci

CI_BENCHES += gate-check-4-0 gate-check-4-0-selftest

# the idle bench on the RTL of release 4.0, and the clock gate check on it, at 8 lanes
.PHONY: idle-bench-4-0 gate-check-4-0 gate-check-4-0-selftest
idle-bench-4-0:
	tb/run_idle_bench.sh --rtl $(LANES8_DIR)/rtl --lanes 8 --jobs 3 --out build/idle_bench/lanes8-4-0-verilator
gate-check-4-0:
	tb/run_gate_check.sh --rtl $(LANES8_DIR)/rtl
gate-check-4-0-selftest:
	tb/run_gate_check.sh --rtl $(LANES8_DIR)/rtl --selftest

# pictures of both routed levels of release 4.0, with their spares, for the documents
doc/images/c3d_tile_4_0.png: $(RELEASE_4_0_TILE_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(RELEASE_4_0_TILE_DIR)/final.def PICTURE=$(RELEASE_4_0_TILE_DIR)/final.png \
	  $(call picture,flow/lib/picture.tcl,$(RELEASE_4_0_TILE_DIR)/picture.log)
	klayout -zz -rd source=$(RELEASE_4_0_TILE_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py
doc/images/c3d_top_4_0.png: private CELL_LEFS += $(RELEASE_4_0_TILE_DIR)/views/c3d_tile.lef
doc/images/c3d_top_4_0.png: $(RELEASE_4_0_TOP_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(RELEASE_4_0_TOP_DIR)/final.def PICTURE=$(RELEASE_4_0_TOP_DIR)/final.png \
	  $(call picture,flow/lib/picture.tcl,$(RELEASE_4_0_TOP_DIR)/picture.log)
	klayout -zz -rd source=$(RELEASE_4_0_TOP_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py
.PHONY: pictures-4-0
pictures-4-0: doc/images/c3d_tile_4_0.png doc/images/c3d_top_4_0.png

# the worst path of each class after routing, at SS in func and at FF in both modes, from the sign-off runs of
# release 4.0
.PHONY: lanes8-paths
lanes8-paths:
	mkdir -p build/lanes8_paths
	for level in tile top; do \
	  $(SPEED_PATHS) --level $$level $(LANES8_SIGNOFF)/c3d_$${level}_4_0.full --rst build/lanes8_paths/$${level}_func_SS.rst && \
	  for mode in func shift; do \
	    $(SPEED_PATHS) --level $$level $(LANES8_SIGNOFF)/c3d_$${level}_4_0.full --mode $$mode --corner FF --hold \
	      --rst build/lanes8_paths/$${level}_$${mode}_FF.rst || exit 1; \
	  done || exit 1; \
	done
	{ echo ".. Generated by make lanes8-paths (scripts/speed_paths.py) from the sign-off runs of release 4.0; do not edit."; \
	  echo; echo "Path classes of release 4.0 at 1.0 GHz"; echo "======================================"; echo; \
	  for level in tile top; do for check in func_SS func_FF shift_FF; do \
	    cat build/lanes8_paths/$${level}_$${check}.rst; echo; echo; done; done; } > runs/lanes8_4_0_classes.rst
