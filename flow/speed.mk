# release 3.0: the 1.2 GHz grade
# The speed patches apply behind the ECO of release 1.1 and the power patch of release 2.0 to copies of the released
# RTL and benches under build/speed, at every make call and written only where their content changes.
SPEED_DIR := build/speed
SPEED_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco/speed/*.patch))
SPEED_APPLY := $(shell python3 scripts/apply_patches.py --out $(SPEED_DIR) --source rtl --source tb $(SPEED_PATCHES) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(SPEED_APPLY))
endif

# the 1.2 GHz grade's period and the tile's port budget, read by the constraints in the flow as in the sign-off
SPEED_PERIOD_PS := 833
SPEED_PERIOD_NS := 0.833
SPEED_PORT_BUDGET_PS := 450
SPEED_SIGNOFF = build/signoff

# Release 2.0's routed databases timed at 1.2 GHz with the constraints of release 3.0, before any change.
.PHONY: speed-before-tile speed-before-top
speed-before-tile:
	signoff run signoff/c3d_tile_3_0.toml --only timing -j $(SIGNOFF_CORES) -D layout=$(RELEASE_2_0_TILE_DIR) \
	  --out $(SPEED_SIGNOFF)/c3d_tile_3_0.before
speed-before-top:
	signoff run signoff/c3d_top_3_0.toml --only timing -j $(SIGNOFF_CORES) -D layout=$(RELEASE_2_0_TOP_DIR) \
	  -D tile=$(RELEASE_2_0_TILE_DIR) -D tile_report=$(POWER_SIGNOFF)/c3d_tile_2_0.full/report.json \
	  --out $(SPEED_SIGNOFF)/c3d_top_3_0.before

# The layouts of release 3.0 come from the flows of both levels and the spare stages, run in a make of their own on
# the RTL above, in folders of their own, with the grade's period and budget in the environment that the constraints
# read. They keep the floorplans, pins and scripts of release 2.0.
SPEED_TILE_DIR := build/c3d_tile_speed
SPEED_TOP_DIR := build/c3d_top_speed
RELEASE_3_0_TILE_DIR := build/c3d_tile_3_0
RELEASE_3_0_TOP_DIR := build/c3d_top_3_0
SPEED_MAKE = C3D_PERIOD_PS=$(SPEED_PERIOD_PS) C3D_PORT_BUDGET_PS=$(SPEED_PORT_BUDGET_PS) $(MAKE) --no-print-directory \
  TILE_DESIGN=c3d_tile_3_0 TILE_DIR=$(SPEED_TILE_DIR) \
  TILE_FINAL_DIR=$(SPEED_TILE_DIR) TILE_SPARE_BASE=$(SPEED_TILE_DIR) TILE_SPARE_DIR=$(RELEASE_3_0_TILE_DIR) \
  TOP_DESIGN=c3d_top_3_0 TOP_DIR=$(SPEED_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_3_0_TOP_DIR) \
  TOP_SPARE_POINTS="$(POWER_TOP_SPARE_POINTS)" TILE_FINISH_FROM=5_4_recover TOP_FINISH_FROM=5_4_recover \
  TILE_TREE_CLUSTER="48 50" TOP_SCAN_ENTRY_BUFFERS=3

.PHONY: speed-tile speed-tile-views speed-top speed-tile-spare speed-top-spare release-3-0
speed-tile:
	$(SPEED_MAKE) $(SPEED_TILE_DIR)/final.gds $(SPEED_TILE_DIR)/final.def
speed-tile-views: speed-tile
	$(SPEED_MAKE) tile-views
speed-top: speed-tile-views
	$(SPEED_MAKE) $(SPEED_TOP_DIR)/final.gds $(SPEED_TOP_DIR)/final.def
speed-tile-spare: speed-tile
	$(SPEED_MAKE) tile-spare-layout tile-spare-gds tile-spare-views
speed-top-spare: speed-top speed-tile-spare
	$(SPEED_MAKE) top-spare-layout top-spare-gds
release-3-0: speed-top-spare

# a stage of either level of release 3.0 by name, while working: make speed-step STEP=build/c3d_tile_speed/3_place.odb
.PHONY: speed-step
speed-step:
	$(SPEED_MAKE) $(STEP)

# sign-off of release 3.0, each level's full run beside its idle run at 1.2 GHz, as for release 2.0
.PHONY: signoff-tile-3-0 signoff-tile-3-0-idle signoff-top-3-0 signoff-top-3-0-idle signoff-3-0-tile-pair \
  signoff-3-0-top-pair signoff-checks-3-0 handoff-3-0 handoff-doc-3-0
signoff-tile-3-0: speed-tile-spare
	signoff run signoff/c3d_tile_3_0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SPEED_SIGNOFF)/c3d_tile_3_0.full
signoff-tile-3-0-idle: speed-tile-spare
	$(IDLE_PREFIX) signoff run signoff/c3d_tile_3_0_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.power
	python3 scripts/check_goals.py signoff/c3d_tile_3_0_idle.toml $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.power/report.json
signoff-top-3-0: speed-top-spare
	$(PINNED) signoff run signoff/c3d_top_3_0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SPEED_SIGNOFF)/c3d_top_3_0.full
signoff-top-3-0-idle: speed-top-spare
	python3 scripts/idle_macro.py $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.power/report.json \
	  --out $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_3_0_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SPEED_SIGNOFF)/c3d_top_3_0_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_3_0_idle.toml $(SPEED_SIGNOFF)/c3d_top_3_0_idle.power/report.json
signoff-3-0-tile-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-tile-3-0 signoff-tile-3-0-idle
signoff-3-0-top-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-3-0 signoff-top-3-0-idle

# the project's own checks and the hand-off on the layouts of release 3.0
SPEED_CHECKS_MAKE = $(SPEED_MAKE) RELEASE_TILE_DIR=$(RELEASE_3_0_TILE_DIR) RELEASE_TOP_DIR=$(RELEASE_3_0_TOP_DIR) \
  CHECKS_DIR=build/checks_3_0 FLAT_DIR=build/flat_timing_3_0 HANDOFF=build/handoff_3_0 HANDOFF_WORK=build/handoff_work_3_0
signoff-checks-3-0:
	$(SPEED_CHECKS_MAKE) signoff-checks
handoff-3-0:
	$(SPEED_CHECKS_MAKE) handoff
handoff-doc-3-0:
	$(SPEED_CHECKS_MAKE) handoff-doc

# CI: the function checks of release 3.0
.PHONY: ci-signoff-tile-3-0 ci-signoff-top-3-0
ci-signoff-tile-3-0:
	signoff run signoff/c3d_tile_3_0.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out $(SPEED_SIGNOFF)/c3d_tile_3_0.ci
ci-signoff-top-3-0:
	signoff run signoff/c3d_top_3_0.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out $(SPEED_SIGNOFF)/c3d_top_3_0.ci

# the idle bench on the RTL of release 3.0 clocked at 833 ps, at 16 and 8 lanes, and the clock gate check on it
.PHONY: idle-bench-3-0 idle-bench-3-0-lanes8 gate-check-3-0 gate-check-3-0-selftest
idle-bench-3-0:
	tb/run_idle_bench.sh --rtl $(SPEED_DIR)/rtl --period $(SPEED_PERIOD_NS) --jobs 3 --out build/idle_bench/speed-lanes16-verilator
idle-bench-3-0-lanes8:
	tb/run_idle_bench.sh --rtl $(SPEED_DIR)/rtl --period $(SPEED_PERIOD_NS) --lanes 8 --jobs 3 \
	  --out build/idle_bench/speed-lanes8-verilator
gate-check-3-0:
	tb/run_gate_check.sh --rtl $(SPEED_DIR)/rtl
gate-check-3-0-selftest:
	tb/run_gate_check.sh --rtl $(SPEED_DIR)/rtl --selftest
CI_BENCHES += idle-bench-3-0 gate-check-3-0 gate-check-3-0-selftest
