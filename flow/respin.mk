# releases 3.1 and 2.1: the 16-lane tops laid out again on their grades' released tiles
# Each grade's top gets the tiles' own clock tree, its lead set to the tile's insertion delay at SS, holds the
# tiles' outputs to a grade's reserve beyond the clock's uncertainty in its hold repair (release 2.0: 60 ps), with no
# reserve on the tiles' inputs, and bounds each reset pin's path inside the top to half the grade's period. The
# tiles are those of releases 3.0 and 2.0, built by their releases' own makes into the same folders; the new tops
# have folders of their own.
RESPIN_TOP_SETTINGS = TOP_FINISH_FROM=5_4_recover TOP_SCAN_ENTRY_BUFFERS=3 TOP_SPARE_POINTS="$(POWER_TOP_SPARE_POINTS)"

# release 3.1: the 1.2 GHz grade, on the tile of release 3.0
RESPIN_3_1_RESET_BOUND_PS := 416.5
# The tiles' tree stays symmetric from its own root, the tiles' outputs are held to 25 ps, and the tiles' inputs get
# a hold reserve of 20 ps. The tree's long wires scale less between corners than the registers' tree, so the tiles'
# registers run 31 ps behind the top's at FF, and without the reserve 53 tile inputs fell up to 11.7 ps under their
# 0 ps minimum outside the tile in flat timing. The rows form met every input, but with 50 ps on its outputs left
# one tile's scan output 0.6 ps over its 550 ps budget at SS (runs/respin_3_1_2_1.rst).
RESPIN_3_1_TILE_CLOCK_TREE := symmetric
RESPIN_3_1_TILE_OUTPUT_RESERVE := 25
RESPIN_3_1_TILE_INPUT_RESERVE := 20
RESPIN_3_1_TILE_CLOCK_ROW_SIZES :=
RESPIN_3_1_TILE_CLOCK_BUFFER :=
RESPIN_3_1_TOP_DIR := build/c3d_top_speed_r
RELEASE_3_1_TOP_DIR := build/c3d_top_3_1
RESPIN_3_1_MAKE = C3D_PERIOD_PS=$(SPEED_PERIOD_PS) C3D_PORT_BUDGET_PS=$(SPEED_PORT_BUDGET_PS) \
  C3D_RESET_BOUND_PS=$(RESPIN_3_1_RESET_BOUND_PS) $(MAKE) --no-print-directory \
  TILE_DESIGN=c3d_tile_3_0 TILE_DIR=$(SPEED_TILE_DIR) TILE_FINAL_DIR=$(SPEED_TILE_DIR) TILE_SPARE_BASE=$(SPEED_TILE_DIR) \
  TILE_SPARE_DIR=$(RELEASE_3_0_TILE_DIR) TILE_FINISH_FROM=5_4_recover TILE_TREE_CLUSTER="48 50" \
  TOP_DESIGN=c3d_top_3_0 TOP_DIR=$(RESPIN_3_1_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_3_1_TOP_DIR) $(RESPIN_TOP_SETTINGS) \
  TOP_TILE_CLOCK_TREE=$(RESPIN_3_1_TILE_CLOCK_TREE) TOP_TILE_INPUT_RESERVE=$(RESPIN_3_1_TILE_INPUT_RESERVE) \
  TOP_TILE_CLOCK_ROW_SIZES="$(RESPIN_3_1_TILE_CLOCK_ROW_SIZES)" \
  TOP_TILE_CLOCK_BUFFER=$(RESPIN_3_1_TILE_CLOCK_BUFFER) TOP_TILE_OUTPUT_RESERVE=$(RESPIN_3_1_TILE_OUTPUT_RESERVE)

# release 2.1: the 1.0 GHz grade, on the tile of release 2.0
RESPIN_2_1_RESET_BOUND_PS := 500
# The tiles' tree stays symmetric from its own root, and the tiles' outputs are held to 35 ps. Its rows taken from
# the registers' tree (rows) drifted after routing to lead the registers by up to 12 ps more than the tile's
# insertion delay, and four tile outputs fell up to 19.5 ps under their 0 ps minimum outside the tile in flat timing
# at SS; with the symmetric tree and 25 ps, two outputs fell 3.2 ps under it (runs/respin_3_1_2_1.rst).
RESPIN_2_1_TILE_CLOCK_TREE := symmetric
RESPIN_2_1_TILE_OUTPUT_RESERVE := 35
RESPIN_2_1_TOP_DIR := build/c3d_top_power_r
RELEASE_2_1_TOP_DIR := build/c3d_top_2_1
RESPIN_2_1_MAKE = C3D_RESET_BOUND_PS=$(RESPIN_2_1_RESET_BOUND_PS) $(MAKE) --no-print-directory \
  TILE_DESIGN=c3d_tile_2_0 TILE_DIR=$(POWER_TILE_DIR) TILE_FINAL_DIR=$(POWER_TILE_DIR) TILE_SPARE_BASE=$(POWER_TILE_DIR) \
  TILE_SPARE_DIR=$(RELEASE_2_0_TILE_DIR) TILE_FINISH_FROM=5_4_recover TILE_TREE_CLUSTER="48 50" \
  TOP_DESIGN=c3d_top_2_0 TOP_DIR=$(RESPIN_2_1_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_2_1_TOP_DIR) $(RESPIN_TOP_SETTINGS) \
  TOP_TILE_CLOCK_TREE=$(RESPIN_2_1_TILE_CLOCK_TREE) TOP_TILE_INPUT_RESERVE= \
  TOP_TILE_OUTPUT_RESERVE=$(RESPIN_2_1_TILE_OUTPUT_RESERVE)

# a stage of either new top by name, while working: make respin-3-1-step STEP=build/c3d_top_speed_r/4_cts.odb
.PHONY: respin-3-1-step respin-2-1-step
respin-3-1-step:
	$(RESPIN_3_1_MAKE) $(STEP)
respin-2-1-step:
	$(RESPIN_2_1_MAKE) $(STEP)

# each grade's new top to GDS on the released tile's views, then with its spares on the tile with spares
.PHONY: respin-3-1-top respin-3-1-top-spare release-3-1 respin-2-1-top respin-2-1-top-spare release-2-1
respin-3-1-top: speed-tile-views
	$(RESPIN_3_1_MAKE) $(RESPIN_3_1_TOP_DIR)/final.gds $(RESPIN_3_1_TOP_DIR)/final.def
respin-3-1-top-spare: respin-3-1-top speed-tile-spare
	$(RESPIN_3_1_MAKE) top-spare-layout top-spare-gds
release-3-1: respin-3-1-top-spare
respin-2-1-top: power-tile-views
	$(RESPIN_2_1_MAKE) $(RESPIN_2_1_TOP_DIR)/final.gds $(RESPIN_2_1_TOP_DIR)/final.def
respin-2-1-top-spare: respin-2-1-top power-tile-spare
	$(RESPIN_2_1_MAKE) top-spare-layout top-spare-gds
release-2-1: respin-2-1-top-spare

# sign-off of releases 3.1 and 2.1
# The released tile's own configuration runs again on this build, beside its idle run, as the release made it; then
# the new top's full run beside its idle run, which counts each tile at the tile's idle run.
RESPIN_SIGNOFF := build/signoff
.PHONY: signoff-top-3-1 signoff-top-3-1-idle signoff-3-1-top-pair signoff-top-2-1 signoff-top-2-1-idle \
  signoff-2-1-top-pair
signoff-top-3-1: release-3-1
	$(PINNED) signoff run signoff/c3d_top_3_1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(RESPIN_SIGNOFF)/c3d_top_3_1.full
signoff-top-3-1-idle: release-3-1
	python3 scripts/idle_macro.py $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.power/report.json \
	  --out $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_3_1_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(RESPIN_SIGNOFF)/c3d_top_3_1_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_3_1_idle.toml $(RESPIN_SIGNOFF)/c3d_top_3_1_idle.power/report.json
signoff-3-1-top-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-3-1 signoff-top-3-1-idle
signoff-top-2-1: release-2-1
	$(PINNED) signoff run signoff/c3d_top_2_1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(RESPIN_SIGNOFF)/c3d_top_2_1.full
signoff-top-2-1-idle: release-2-1
	python3 scripts/idle_macro.py $(POWER_SIGNOFF)/c3d_tile_2_0_idle.power/report.json \
	  --out $(POWER_SIGNOFF)/c3d_tile_2_0_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_2_1_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(RESPIN_SIGNOFF)/c3d_top_2_1_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_2_1_idle.toml $(RESPIN_SIGNOFF)/c3d_top_2_1_idle.power/report.json
signoff-2-1-top-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-2-1 signoff-top-2-1-idle

# the project's own checks and the hand-off on the layouts of releases 3.1 and 2.1
.PHONY: signoff-checks-3-1 handoff-3-1 handoff-doc-3-1 signoff-checks-2-1 handoff-2-1 handoff-doc-2-1
RESPIN_3_1_CHECKS_MAKE = $(RESPIN_3_1_MAKE) RELEASE_TILE_DIR=$(RELEASE_3_0_TILE_DIR) RELEASE_TOP_DIR=$(RELEASE_3_1_TOP_DIR) \
  CHECKS_DIR=build/checks_3_1 FLAT_DIR=build/flat_timing_3_1 HANDOFF=build/handoff_3_1 HANDOFF_WORK=build/handoff_work_3_1
RESPIN_2_1_CHECKS_MAKE = $(RESPIN_2_1_MAKE) RELEASE_TILE_DIR=$(RELEASE_2_0_TILE_DIR) RELEASE_TOP_DIR=$(RELEASE_2_1_TOP_DIR) \
  CHECKS_DIR=build/checks_2_1 FLAT_DIR=build/flat_timing_2_1 HANDOFF=build/handoff_2_1 HANDOFF_WORK=build/handoff_work_2_1
signoff-checks-3-1:
	$(RESPIN_3_1_CHECKS_MAKE) signoff-checks check-floorplan-selftest check-top-pins-selftest
handoff-3-1:
	$(RESPIN_3_1_CHECKS_MAKE) handoff
handoff-doc-3-1:
	$(RESPIN_3_1_CHECKS_MAKE) handoff-doc
signoff-checks-2-1:
	$(RESPIN_2_1_CHECKS_MAKE) signoff-checks check-floorplan-selftest check-top-pins-selftest
handoff-2-1:
	$(RESPIN_2_1_CHECKS_MAKE) handoff
handoff-doc-2-1:
	$(RESPIN_2_1_CHECKS_MAKE) handoff-doc

# Release 3.1 from a clean checkout: the tile of release 2.0, whose boundary the tile of release 3.0 keeps, the top
# of release 3.0, whose boundary the new top keeps (with the tile of release 3.0 and its spares), the new top with
# its spares, the tile's sign-off beside its idle run, the new top's beside its idle run, and the project's own
# checks. Each step runs in a make of its own, after the one before, even where that failed.
SIGNOFF_3_1_STEPS := power-tile-spare speed-top-spare release-3-1 signoff-3-0-tile-pair signoff-3-1-top-pair \
  signoff-checks-3-1
# Release 2.1 the same way: the tile of release 1.2, whose boundary the tile of release 2.0 keeps, the top of release
# 2.0 with the tile of release 2.0, the new top, both sign-off pairs and the checks.
SIGNOFF_2_1_STEPS = $(TILE_SPARE_DIR)/final.def power-top-spare release-2-1 signoff-2-0-tile-pair signoff-2-1-top-pair \
  signoff-checks-2-1
.PHONY: signoff-3-1 signoff-2-1
signoff-3-1:
	status=0; for step in $(SIGNOFF_3_1_STEPS); do $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || status=1; done; \
	  exit $$status
signoff-2-1:
	status=0; for step in $(SIGNOFF_2_1_STEPS); do $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || status=1; done; \
	  exit $$status

# the worst path of each class at the new tops after routing, at SS in func and at FF in both modes, from their
# sign-off runs (each grade's from its own build where they were built apart)
RESPIN_3_1_SIGNOFF ?= $(RESPIN_SIGNOFF)
RESPIN_2_1_SIGNOFF ?= $(RESPIN_SIGNOFF)
.PHONY: respin-paths
respin-paths:
	mkdir -p build/respin_paths
	for release in 3_1 2_1; do \
	  run=$$([ $$release = 3_1 ] && echo $(RESPIN_3_1_SIGNOFF) || echo $(RESPIN_2_1_SIGNOFF))/c3d_top_$${release}.full; \
	  $(SPEED_PATHS) --level top $$run --rst build/respin_paths/$${release}_func_SS.rst && \
	  for mode in func shift; do \
	    $(SPEED_PATHS) --level top $$run --mode $$mode --corner FF --hold \
	      --rst build/respin_paths/$${release}_$${mode}_FF.rst || exit 1; \
	  done || exit 1; \
	done
	{ echo ".. Generated by make respin-paths (scripts/speed_paths.py) from the sign-off runs of the tops of releases 3.1"; \
	  echo "   and 2.1; do not edit."; echo; \
	  echo "Path classes of the tops of releases 3.1 and 2.1"; echo "================================================"; echo; \
	  for release in 3_1 2_1; do echo "Release $$(echo $$release | tr _ .)"; echo "-----------"; echo; \
	    for check in func_SS func_FF shift_FF; do cat build/respin_paths/$${release}_$${check}.rst; echo; echo; done; \
	  done; } > runs/respin_3_1_2_1_classes.rst

# the top's hold cells split by the cells that they drive, in the new tops and in those that they replace
.PHONY: respin-hold-cells
respin-hold-cells:
	python3 scripts/hold_cells.py "release 3.1=$(RELEASE_3_1_TOP_DIR)/final.def" "release 3.0=$(RELEASE_3_0_TOP_DIR)/final.def" \
	  "release 2.1=$(RELEASE_2_1_TOP_DIR)/final.def" "release 2.0=$(RELEASE_2_0_TOP_DIR)/final.def" \
	  --rst build/respin_hold_cells.rst

# the benches of the tile of release 3.0 and of the top of release 3.1 at 16 lanes, run by the sign-off at 833 ps
.PHONY: ci-bench-3-1
ci-bench-3-1:
	signoff run signoff/c3d_tile_3_0.toml -j 3 --only lock,design,bench --out $(SPEED_SIGNOFF)/c3d_tile_3_0.bench
	signoff run signoff/c3d_top_3_1.toml -j 3 --only lock,design,bench --out $(RESPIN_SIGNOFF)/c3d_top_3_1.bench

# pictures of the new tops with their spares, for the documents
doc/images/c3d_top_3_1.png: private CELL_LEFS += $(RELEASE_3_0_TILE_DIR)/views/c3d_tile.lef
doc/images/c3d_top_3_1.png: $(RELEASE_3_1_TOP_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(RELEASE_3_1_TOP_DIR)/final.def PICTURE=$(RELEASE_3_1_TOP_DIR)/final.png \
	  $(call picture,flow/lib/picture.tcl,$(RELEASE_3_1_TOP_DIR)/picture.log)
	klayout -zz -rd source=$(RELEASE_3_1_TOP_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py
doc/images/c3d_top_2_1.png: private CELL_LEFS += $(RELEASE_2_0_TILE_DIR)/views/c3d_tile.lef
doc/images/c3d_top_2_1.png: $(RELEASE_2_1_TOP_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(RELEASE_2_1_TOP_DIR)/final.def PICTURE=$(RELEASE_2_1_TOP_DIR)/final.png \
	  $(call picture,flow/lib/picture.tcl,$(RELEASE_2_1_TOP_DIR)/picture.log)
	klayout -zz -rd source=$(RELEASE_2_1_TOP_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py
.PHONY: pictures-3-1-2-1
pictures-3-1-2-1: doc/images/c3d_top_3_1.png doc/images/c3d_top_2_1.png
