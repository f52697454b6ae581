# release 2.0: power recovery
# The power patches apply behind the ECO of release 1.1 to copies of the released RTL and benches under build/power,
# at every make call and written only where their content changes, as for the ECO.
POWER_DIR := build/power
POWER_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/power/*.patch))
POWER_APPLY := $(shell python3 scripts/apply_patches.py --out $(POWER_DIR) --source rtl --source tb $(POWER_PATCHES) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(POWER_APPLY))
endif

# The layouts of release 2.0 come from the flows of both levels and the spare stages, run in a make of their own on
# the RTL above and in folders of their own. The tile keeps the floorplan, pins and scripts of release 1.0; the top
# is built on the tile's views, as for release 1.1.
POWER_TILE_DIR := build/c3d_tile_power
POWER_TOP_DIR := build/c3d_top_power
RELEASE_2_0_TILE_DIR := build/c3d_tile_2_0
RELEASE_2_0_TOP_DIR := build/c3d_top_2_0
# The top's spares also stand at the die-edge ends of the channels, beside the port buffers there, and on both
# sides of the keep-out beside the clock input.
POWER_TOP_SPARE_POINTS = $(TOP_SPARE_POINTS) 8,113 8,229 282,229 60,341 125,40 163,40
POWER_MAKE = $(MAKE) --no-print-directory TILE_DESIGN=c3d_tile_2_0 TILE_DIR=$(POWER_TILE_DIR) \
  TILE_FINAL_DIR=$(POWER_TILE_DIR) TILE_SPARE_BASE=$(POWER_TILE_DIR) TILE_SPARE_DIR=$(RELEASE_2_0_TILE_DIR) \
  TOP_DESIGN=c3d_top_2_0 TOP_DIR=$(POWER_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_2_0_TOP_DIR) \
  TOP_SPARE_POINTS="$(POWER_TOP_SPARE_POINTS)" TILE_FINISH_FROM=5_4_recover TOP_FINISH_FROM=5_4_recover \
  TILE_TREE_CLUSTER="48 50" TOP_SCAN_ENTRY_BUFFERS=3

.PHONY: power-tile power-tile-views power-top power-tile-spare power-top-spare release-2-0
power-tile:
	$(POWER_MAKE) $(POWER_TILE_DIR)/final.gds $(POWER_TILE_DIR)/final.def
power-tile-views: power-tile
	$(POWER_MAKE) tile-views
power-top: power-tile-views
	$(POWER_MAKE) $(POWER_TOP_DIR)/final.gds $(POWER_TOP_DIR)/final.def
power-tile-spare: power-tile
	$(POWER_MAKE) tile-spare-layout tile-spare-gds tile-spare-views
power-top-spare: power-top power-tile-spare
	$(POWER_MAKE) top-spare-layout top-spare-gds
release-2-0: power-top-spare

# sign-off of release 2.0
# Each level's full run goes beside its idle run, which judges power alone on the idle run's quiet window; the top's
# idle run counts each tile at the tile's idle run. The sign-off's goal check would also judge the included limits'
# goals, which a power run does not measure, so scripts/check_goals.py judges the idle goals.
IDLE_CORES ?= 4
IDLE_PREFIX ?= taskset -c 8-14
POWER_SIGNOFF = build/signoff
.PHONY: signoff-tile-2-0 signoff-tile-2-0-idle signoff-top-2-0 signoff-top-2-0-idle signoff-2-0-tile-pair \
  signoff-2-0-top-pair signoff-checks-2-0 handoff-2-0 handoff-doc-2-0
signoff-tile-2-0: power-tile-spare
	signoff run signoff/c3d_tile_2_0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(POWER_SIGNOFF)/c3d_tile_2_0.full
signoff-tile-2-0-idle: power-tile-spare
	$(IDLE_PREFIX) signoff run signoff/c3d_tile_2_0_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(POWER_SIGNOFF)/c3d_tile_2_0_idle.power
	python3 scripts/check_goals.py signoff/c3d_tile_2_0_idle.toml $(POWER_SIGNOFF)/c3d_tile_2_0_idle.power/report.json
signoff-top-2-0: power-top-spare
	$(PINNED) signoff run signoff/c3d_top_2_0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(POWER_SIGNOFF)/c3d_top_2_0.full
signoff-top-2-0-idle: power-top-spare
	python3 scripts/idle_macro.py $(POWER_SIGNOFF)/c3d_tile_2_0_idle.power/report.json \
	  --out $(POWER_SIGNOFF)/c3d_tile_2_0_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_2_0_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(POWER_SIGNOFF)/c3d_top_2_0_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_2_0_idle.toml $(POWER_SIGNOFF)/c3d_top_2_0_idle.power/report.json
signoff-2-0-tile-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-tile-2-0 signoff-tile-2-0-idle
signoff-2-0-top-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-2-0 signoff-top-2-0-idle

# the project's own checks and the hand-off on the layouts of release 2.0
POWER_CHECKS_MAKE = $(POWER_MAKE) RELEASE_TILE_DIR=$(RELEASE_2_0_TILE_DIR) RELEASE_TOP_DIR=$(RELEASE_2_0_TOP_DIR) \
  CHECKS_DIR=build/checks_2_0 FLAT_DIR=build/flat_timing_2_0
signoff-checks-2-0:
	$(POWER_CHECKS_MAKE) signoff-checks
handoff-2-0:
	$(POWER_CHECKS_MAKE) handoff
handoff-doc-2-0:
	$(POWER_CHECKS_MAKE) handoff-doc

# the power of release 1.2 on the workload and idle runs, taken again with the same sign-off for comparison
.PHONY: power-1-2
power-1-2: build/c3d_tile_spare/final.gds build/c3d_top_spare/final.gds
	signoff run signoff/c3d_tile_spare.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) --out $(POWER_SIGNOFF)/c3d_tile_spare.power
	signoff run signoff/c3d_tile_1_2_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) --out $(POWER_SIGNOFF)/c3d_tile_1_2_idle.power
	signoff run signoff/c3d_top_spare.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) --out $(POWER_SIGNOFF)/c3d_top_spare.power
	python3 scripts/idle_macro.py $(POWER_SIGNOFF)/c3d_tile_1_2_idle.power/report.json \
	  --out $(POWER_SIGNOFF)/c3d_tile_1_2_idle.macro.toml
	signoff run signoff/c3d_top_1_2_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) --out $(POWER_SIGNOFF)/c3d_top_1_2_idle.power

# CI: the function checks of release 2.0
.PHONY: ci-signoff-tile-2-0 ci-signoff-top-2-0
ci-signoff-tile-2-0:
	signoff run signoff/c3d_tile_2_0.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out $(POWER_SIGNOFF)/c3d_tile_2_0.ci
ci-signoff-top-2-0:
	signoff run signoff/c3d_top_2_0.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out $(POWER_SIGNOFF)/c3d_top_2_0.ci

# the idle bench on the RTL of release 2.0, at 16 and 8 lanes, with the sweep of arrival times merged over its runs
.PHONY: idle-bench idle-bench-lanes8
idle-bench:
	tb/run_idle_bench.sh --rtl $(POWER_DIR)/rtl --jobs 3 --out build/idle_bench/power-lanes16-verilator
idle-bench-lanes8:
	tb/run_idle_bench.sh --rtl $(POWER_DIR)/rtl --lanes 8 --jobs 3 --out build/idle_bench/power-lanes8-verilator

# the root and macro clock gates checked edge by edge against the specification's rule, and the check's failure on
# each of its mutants
.PHONY: gate-check gate-check-selftest
gate-check:
	tb/run_gate_check.sh --rtl $(POWER_DIR)/rtl
gate-check-selftest:
	tb/run_gate_check.sh --rtl $(POWER_DIR)/rtl --selftest

# pictures of both routed levels of release 2.0, with their spares, for the documents
doc/images/c3d_tile_2_0.png: $(RELEASE_2_0_TILE_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(RELEASE_2_0_TILE_DIR)/final.def PICTURE=$(RELEASE_2_0_TILE_DIR)/final.png \
	  $(call picture,flow/lib/picture.tcl,$(RELEASE_2_0_TILE_DIR)/picture.log)
	klayout -zz -rd source=$(RELEASE_2_0_TILE_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py
doc/images/c3d_top_2_0.png: private CELL_LEFS += $(RELEASE_2_0_TILE_DIR)/views/c3d_tile.lef
doc/images/c3d_top_2_0.png: $(RELEASE_2_0_TOP_DIR)/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=$(RELEASE_2_0_TOP_DIR)/final.def PICTURE=$(RELEASE_2_0_TOP_DIR)/final.png \
	  $(call picture,flow/lib/picture.tcl,$(RELEASE_2_0_TOP_DIR)/picture.log)
	klayout -zz -rd source=$(RELEASE_2_0_TOP_DIR)/final.png -rd target=$@ -r flow/c3d_top/palette.py
.PHONY: pictures-2-0
pictures-2-0: doc/images/c3d_tile_2_0.png doc/images/c3d_top_2_0.png

# The idle goal check must fail on the idle run of release 1.2.
.PHONY: idle-goals-selftest
idle-goals-selftest:
	! python3 scripts/check_goals.py signoff/c3d_tile_2_0_idle.toml $(POWER_SIGNOFF)/c3d_tile_1_2_idle.power/report.json \
	  > $(POWER_SIGNOFF)/idle_goals_bad.log
	grep '^GOAL FAIL idle_power_less_estimate_and_leakage_mw = 26' $(POWER_SIGNOFF)/idle_goals_bad.log
