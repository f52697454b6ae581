SHELL := /bin/bash
# A recipe that pipes a check into tee takes the check's status, not that of tee.
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The top of release 1.1 is built on the tile after its functional ECO. Release 1.2 adds spare cells to both routed
# levels. These variables name the layouts of release 1.2; release 2.0 is laid out and checked in makes of its own
# (flow/power.mk).
TILE_FINAL_DIR ?= build/c3d_tile_eco
RELEASE_TILE_DIR ?= build/c3d_tile_spare
RELEASE_TOP_DIR ?= build/c3d_top_spare

include tools/tools.mk
include flow/lib/kit.mk
include flow/tile.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/power.mk
-include flow/speed.mk
-include flow/lanes8.mk
-include flow/respin.mk
-include flow/handshake.mk
-include flow/load_rule.mk
-include flow/spares.mk

# CI: model tests, the sign-off's quick groups with mutants and coverage of the tile of release 4.0 and the top of
# release 4.1 at 8 lanes, the benches of the tile of release 3.0 and the top of release 3.2 at 16 lanes through the
# sign-off, the SLVT share check's self-test, each level's
# flow through global placement with its checks, the early sign-off of both levels, the spare and reach checks with
# their self-tests, the clock gate check with its self-test at 16 and 8 lanes, and the load rule. The configurations
# of earlier releases keep their own targets (ci-signoff-tile-3-0, ci-signoff-tile-2-0, ci-bench-3-0 and so on).
CI_SIGNOFF ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_CORES ?= 6
.PHONY: ci ci-model ci-signoff-tile ci-signoff-top
ci-model:
	python3 -m pytest -q model
ci-signoff-tile:
	signoff run signoff/c3d_tile.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_tile.ci
ci-signoff-top:
	signoff run signoff/c3d_top.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_top.ci
CI_SIGNOFF_MAIN ?= ci-signoff-tile-4-0 ci-signoff-top-4-1
# the top and tile benches on the RTL of release 3.0 at 8 lanes side by side, clocked at 833 ps; the sign-off's
# benches of release 4.0 run the same RTL at 8 lanes at 1.0 GHz. The same benches on the released RTL and on those
# of releases 1.1 and 2.0 keep their targets.
LANES8_BENCHES := lanes8-speed-top lanes8-speed-tile
.PHONY: ci-lanes8 lanes8-top lanes8-eco-top lanes8-eco-tile lanes8-power-top lanes8-power-tile $(LANES8_BENCHES)
ci-lanes8:
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(LANES8_BENCHES)
lanes8-top:
	tb/run_bench.sh --lanes 8 --jobs 3
lanes8-eco-top lanes8-eco-tile: lanes8-eco-%:
	tb/run_bench.sh --lanes 8 --jobs 3 --source $(ECO_DIR) --bench $*
lanes8-power-top lanes8-power-tile: lanes8-power-%:
	tb/run_bench.sh --lanes 8 --jobs 3 --source $(POWER_DIR) --bench $* --config signoff/c3d_tile_2_0.toml
lanes8-speed-top lanes8-speed-tile: lanes8-speed-%:
	tb/run_bench.sh --lanes 8 --jobs 3 --source $(SPEED_DIR) --bench $* --config signoff/c3d_tile_3_0.toml \
	  --period $(SPEED_PERIOD_NS)
# The simulations of the benches and the load rule run on cores 8 to 14, beside the layout steps on cores 0 to 7.
.PHONY: ci-layout ci-benches
# The sign-off's checks of both levels run side by side on every core, then the layout steps beside the simulations.
ci: ci-model
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(CI_SIGNOFF_MAIN) CI_SIGNOFF_CORES=7
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-layout ci-benches
	@echo "ci: every step passed"
ci-layout:
	$(MAKE) --no-print-directory $(CI_TARGETS)
ci-benches:
	taskset -c 8-14 $(MAKE) --no-print-directory -j 2 --output-sync=target $(CI_BENCHES) CPUS=8-14 THREADS=4

# The 16-lane part's current build: release 3.2, the 1.2 GHz grade (flow/handshake.mk). Release 2.2, the 1.0 GHz
# grade, is built by make -k signoff-2-2, and release 4.1, the 8-lane derivative, by make -k signoff-4-1.
.PHONY: signoff signoff-3-0 signoff-2-0 layouts-1-2 signoff-1-2 signoff-checks release-1-1 signoff-top-and-trial
signoff: signoff-3-2

# Release 3.0 from a clean checkout: both levels of release 2.0, whose boundaries the new layouts must keep, both
# levels of release 3.0 to GDS with their spares, the full sign-off of the tile beside its idle run, then that of the
# top beside its idle run (the top's levels check needs the tile's pass), with their figures recorded, and the
# project's own checks on the layouts of release 3.0. Each step runs in a make of its own, after the one before, even
# where that failed, so that every failure is seen and the flat timing finds the parasitics that both sign-off runs
# extracted.
SIGNOFF_3_0_STEPS := release-2-0 release-3-0 signoff-3-0-tile-pair signoff-3-0-top-pair signoff-checks-3-0
signoff-3-0:
	status=0; for step in $(SIGNOFF_3_0_STEPS); do $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || status=1; done; \
	  exit $$status

# Release 2.0 as its own build made it: the layouts of release 1.2, whose boundaries its layouts keep, both levels of
# release 2.0 with their spares, their sign-off beside their idle runs, and the project's own checks on them.
SIGNOFF_2_0_STEPS := layouts-1-2 release-2-0 signoff-2-0-tile-pair signoff-2-0-top-pair signoff-checks-2-0
signoff-2-0:
	status=0; for step in $(SIGNOFF_2_0_STEPS); do $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || status=1; done; \
	  exit $$status
layouts-1-2: $(TILE_SPARE_DIR)/final.def $(TOP_SPARE_DIR)/final.def

# Release 1.2 as before: both levels to GDS in releases 1.1 and 1.2 and the trial fix on the spares, the sign-off of
# the tile with spares, then of the top with spares beside that of the trial, and the project's own checks on the
# layouts of release 1.2.
SIGNOFF_1_2_STEPS := release-1-1 signoff-tile-spare signoff-top-and-trial signoff-checks
signoff-1-2:
	status=0; for step in $(SIGNOFF_1_2_STEPS); do $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || status=1; done; \
	  exit $$status
release-1-1: $(TILE_ECO_DIR)/final.gds $(TOP_DIR)/final.gds
# the trial's run takes the cores that the top's leaves free
signoff-top-and-trial:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-spare signoff-tile-trial \
	  TRIAL_SIGNOFF_PREFIX="taskset -c 8-14" TRIAL_SIGNOFF_CORES=6
signoff-checks: flat-timing flat-timing-selftest scan-shift-final xcheck xcheck-netlist check-floorplan check-top-pins
.PHONY: scan-shift-final
scan-shift-final:
	$(MAKE) scan-shift-tile SCAN_STAGE=final
	$(MAKE) scan-shift-top SCAN_TOP_STAGE=final SCAN_TILE_STAGE=final
