# releases 3.2, 2.2 and 4.1: the tops of releases 3.1, 2.1 and 4.0 with the register ring's handshake senders mended
# The patches in eco/handshake apply behind those of each grade's RTL to copies under build/handshake (16 lanes) and
# build/lanes8_handshake (8 lanes), at every make call and written only where their content changes. The tiles do
# not hold the register ring, so each release keeps the tile of the release before it, built by that release's own
# make into the same folder, and only the top is laid out again, with the settings of the top that it replaces.
HANDSHAKE_PATCHES := $(sort $(wildcard eco/handshake/*.patch))
HANDSHAKE_DIR := build/handshake
HANDSHAKE_APPLY := $(shell python3 scripts/apply_patches.py --out $(HANDSHAKE_DIR) --source rtl --source tb \
  $(POWER_PATCHES) $(HANDSHAKE_PATCHES) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(HANDSHAKE_APPLY))
endif
LANES8_HANDSHAKE_DIR := build/lanes8_handshake
LANES8_HANDSHAKE_APPLY := $(shell python3 scripts/apply_patches.py --out $(LANES8_HANDSHAKE_DIR) --source rtl --source tb \
  $(LANES8_PATCHES) $(HANDSHAKE_PATCHES) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(LANES8_HANDSHAKE_APPLY))
endif

# folders and makes of the new tops
# Release 3.2 holds the tiles' outputs to 35 ps, as release 2.1 does. With release 3.1's 25 ps its tiles' tree led
# the registers by 6 to 7 ps more at SS and 11 to 13 ps more at FF, the hold repair left the gather paths of xg_data
# bits 0, 1, 2 and 5 of every tile without a hold cell, and those outputs fell up to 59.9 ps under their 0 ps minimum
# outside the tile in flat timing at SS.
RESPIN_3_2_TILE_OUTPUT_RESERVE := 35
RESPIN_3_2_TOP_DIR := build/c3d_top_speed_h
RELEASE_3_2_TOP_DIR := build/c3d_top_3_2
RESPIN_3_2_MAKE = $(RESPIN_3_1_MAKE) TOP_DESIGN=c3d_top_3_2 TOP_DIR=$(RESPIN_3_2_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_3_2_TOP_DIR) \
  TOP_TILE_OUTPUT_RESERVE=$(RESPIN_3_2_TILE_OUTPUT_RESERVE)
RESPIN_2_2_TOP_DIR := build/c3d_top_power_h
RELEASE_2_2_TOP_DIR := build/c3d_top_2_2
RESPIN_2_2_MAKE = $(RESPIN_2_1_MAKE) TOP_DESIGN=c3d_top_2_2 TOP_DIR=$(RESPIN_2_2_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_2_2_TOP_DIR)
LANES8_4_1_TOP_DIR := build/c3d_top_l8_h
RELEASE_4_1_TOP_DIR := build/c3d_top_4_1
LANES8_4_1_MAKE = $(LANES8_MAKE) TOP_DESIGN=c3d_top_4_1 TOP_DIR=$(LANES8_4_1_TOP_DIR) TOP_SPARE_DIR=$(RELEASE_4_1_TOP_DIR)

# a stage of a new top by name, while working: make handshake-step RELEASE=3_2 STEP=build/c3d_top_speed_h/4_cts.odb
.PHONY: handshake-step
handshake-step:
	$(if $(filter 4_1,$(RELEASE)),$(LANES8_4_1_MAKE),$(RESPIN_$(RELEASE)_MAKE)) $(STEP)

# each new top to GDS on the released tile's views, then with its spares on the tile with spares
.PHONY: release-3-2 release-2-2 release-4-1
release-3-2: speed-tile-views speed-tile-spare
	$(RESPIN_3_2_MAKE) $(RESPIN_3_2_TOP_DIR)/final.gds $(RESPIN_3_2_TOP_DIR)/final.def
	$(RESPIN_3_2_MAKE) top-spare-layout top-spare-gds
release-2-2: power-tile-views power-tile-spare
	$(RESPIN_2_2_MAKE) $(RESPIN_2_2_TOP_DIR)/final.gds $(RESPIN_2_2_TOP_DIR)/final.def
	$(RESPIN_2_2_MAKE) top-spare-layout top-spare-gds
release-4-1: release-4-0-tile
	$(LANES8_4_1_MAKE) $(LANES8_4_1_TOP_DIR)/final.gds $(LANES8_4_1_TOP_DIR)/final.def
	$(LANES8_4_1_MAKE) top-spare-layout top-spare-gds

# sign-off of the new tops, each beside its idle run, which counts each tile at the tile's idle run
HANDSHAKE_SIGNOFF := build/signoff
.PHONY: signoff-top-3-2 signoff-top-3-2-idle signoff-3-2-top-pair signoff-top-2-2 signoff-top-2-2-idle \
  signoff-2-2-top-pair signoff-top-4-1 signoff-top-4-1-idle
signoff-top-3-2: release-3-2
	$(PINNED) signoff run signoff/c3d_top_3_2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(HANDSHAKE_SIGNOFF)/c3d_top_3_2.full
signoff-top-3-2-idle: release-3-2
	python3 scripts/idle_macro.py $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.power/report.json \
	  --out $(SPEED_SIGNOFF)/c3d_tile_3_0_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_3_2_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(HANDSHAKE_SIGNOFF)/c3d_top_3_2_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_3_2_idle.toml $(HANDSHAKE_SIGNOFF)/c3d_top_3_2_idle.power/report.json
signoff-3-2-top-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-3-2 signoff-top-3-2-idle
signoff-top-2-2: release-2-2
	$(PINNED) signoff run signoff/c3d_top_2_2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(HANDSHAKE_SIGNOFF)/c3d_top_2_2.full
signoff-top-2-2-idle: release-2-2
	python3 scripts/idle_macro.py $(POWER_SIGNOFF)/c3d_tile_2_0_idle.power/report.json \
	  --out $(POWER_SIGNOFF)/c3d_tile_2_0_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_2_2_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(HANDSHAKE_SIGNOFF)/c3d_top_2_2_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_2_2_idle.toml $(HANDSHAKE_SIGNOFF)/c3d_top_2_2_idle.power/report.json
signoff-2-2-top-pair:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-2-2 signoff-top-2-2-idle
signoff-top-4-1: release-4-1
	$(PINNED) signoff run signoff/c3d_top_4_1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(HANDSHAKE_SIGNOFF)/c3d_top_4_1.full
signoff-top-4-1-idle: release-4-1
	python3 scripts/idle_macro.py $(LANES8_SIGNOFF)/c3d_tile_l8_idle.power/report.json \
	  --out $(LANES8_SIGNOFF)/c3d_tile_l8_idle.macro.toml
	$(IDLE_PREFIX) signoff run signoff/c3d_top_4_1_idle.toml --only power -j $(IDLE_CORES) $(SIGNOFF_FLAGS) \
	  --out $(HANDSHAKE_SIGNOFF)/c3d_top_4_1_idle.power
	python3 scripts/check_goals.py signoff/c3d_top_4_1_idle.toml $(HANDSHAKE_SIGNOFF)/c3d_top_4_1_idle.power/report.json

# the project's own checks and the hand-off on the layouts of the new releases
HANDSHAKE_3_2_CHECKS_MAKE = $(RESPIN_3_2_MAKE) RELEASE_TILE_DIR=$(RELEASE_3_0_TILE_DIR) \
  RELEASE_TOP_DIR=$(RELEASE_3_2_TOP_DIR) CHECKS_DIR=build/checks_3_2 FLAT_DIR=build/flat_timing_3_2 \
  HANDOFF=build/handoff_3_2 HANDOFF_WORK=build/handoff_work_3_2
HANDSHAKE_2_2_CHECKS_MAKE = $(RESPIN_2_2_MAKE) RELEASE_TILE_DIR=$(RELEASE_2_0_TILE_DIR) \
  RELEASE_TOP_DIR=$(RELEASE_2_2_TOP_DIR) CHECKS_DIR=build/checks_2_2 FLAT_DIR=build/flat_timing_2_2 \
  HANDOFF=build/handoff_2_2 HANDOFF_WORK=build/handoff_work_2_2
HANDSHAKE_4_1_CHECKS_MAKE = $(LANES8_4_1_MAKE) RELEASE_TILE_DIR=$(RELEASE_4_0_TILE_DIR) \
  RELEASE_TOP_DIR=$(RELEASE_4_1_TOP_DIR) CHECKS_DIR=build/checks_4_1 FLAT_DIR=build/flat_timing_4_1 \
  HANDOFF=build/handoff_4_1 HANDOFF_WORK=build/handoff_work_4_1
.PHONY: signoff-checks-3-2 signoff-checks-2-2 signoff-checks-4-1 handoff-3-2 handoff-2-2 handoff-4-1 \
  handoff-doc-3-2 handoff-doc-2-2 handoff-doc-4-1
signoff-checks-3-2 signoff-checks-2-2 signoff-checks-4-1: signoff-checks-%:
	$(HANDSHAKE_$(subst -,_,$*)_CHECKS_MAKE) signoff-checks check-floorplan-selftest check-top-pins-selftest
handoff-3-2 handoff-2-2 handoff-4-1: handoff-%:
	$(HANDSHAKE_$(subst -,_,$*)_CHECKS_MAKE) handoff
handoff-doc-3-2 handoff-doc-2-2 handoff-doc-4-1: handoff-doc-%:
	$(HANDSHAKE_$(subst -,_,$*)_CHECKS_MAKE) handoff-doc

# Each release from a clean checkout: the layouts of the releases whose boundaries it keeps, the new top with its
# spares, the tile's sign-off beside its idle run, the new top's beside its idle run, and the project's own checks.
# Each step runs in a make of its own, after the one before, even where that failed. Release 4.1 builds the top of
# release 4.0 as well, since the new top keeps its ports, pins and outline, and lays out both tops beside the tile's
# sign-off.
SIGNOFF_3_2_STEPS := power-tile-spare speed-top-spare release-3-2 signoff-3-0-tile-pair signoff-3-2-top-pair \
  signoff-checks-3-2
SIGNOFF_2_2_STEPS = $(TILE_SPARE_DIR)/final.def power-top-spare release-2-2 signoff-2-0-tile-pair signoff-2-2-top-pair \
  signoff-checks-2-2
SIGNOFF_4_1_STEPS := release-4-0-tile signoff-4-1-tops-and-tile signoff-4-1-top-and-idle signoff-checks-4-1
.PHONY: signoff-3-2 signoff-2-2 signoff-4-1 signoff-4-1-tops signoff-4-1-tops-and-tile signoff-4-1-top-and-idle \
  signoff-4-1-idle
signoff-3-2 signoff-2-2 signoff-4-1: signoff-%:
	status=0; for step in $(SIGNOFF_$(subst -,_,$*)_STEPS); do \
	  $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || status=1; done; exit $$status
signoff-4-1-tops:
	$(MAKE) --no-print-directory release-4-0
	$(MAKE) --no-print-directory release-4-1
signoff-4-1-tops-and-tile:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-4-1-tops signoff-tile-4-0
signoff-4-1-top-and-idle:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-4-1 signoff-4-1-idle
signoff-4-1-idle:
	$(MAKE) --no-print-directory signoff-tile-4-0-idle
	$(MAKE) --no-print-directory signoff-top-4-1-idle

# CI: the benches of the tile of release 3.0 and of the top of release 3.2 at 16 lanes, run by the sign-off at 833 ps
.PHONY: ci-bench-3-2 ci-signoff-top-4-1
ci-bench-3-2:
	signoff run signoff/c3d_tile_3_0.toml -j 3 --only lock,design,bench --out $(SPEED_SIGNOFF)/c3d_tile_3_0.bench
	signoff run signoff/c3d_top_3_2.toml -j 3 --only lock,design,bench --out $(HANDSHAKE_SIGNOFF)/c3d_top_3_2.bench
CI_BENCHES += ci-bench-3-2
# and the function checks of the top of release 4.1 at 8 lanes
ci-signoff-top-4-1:
	signoff run signoff/c3d_top_4_1.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out $(HANDSHAKE_SIGNOFF)/c3d_top_4_1.ci

# pictures of the new tops with their spares, for the documents
doc/images/c3d_top_3_2.png: private CELL_LEFS += $(RELEASE_3_0_TILE_DIR)/views/c3d_tile.lef
doc/images/c3d_top_2_2.png: private CELL_LEFS += $(RELEASE_2_0_TILE_DIR)/views/c3d_tile.lef
doc/images/c3d_top_4_1.png: private CELL_LEFS += $(RELEASE_4_0_TILE_DIR)/views/c3d_tile.lef
doc/images/c3d_top_3_2.png doc/images/c3d_top_2_2.png doc/images/c3d_top_4_1.png: doc/images/c3d_top_%.png: \
    build/c3d_top_%/final.odb flow/lib/picture.tcl flow/c3d_top/palette.py
	DEF=build/c3d_top_$*/final.def PICTURE=build/c3d_top_$*/final.png \
	  $(call picture,flow/lib/picture.tcl,build/c3d_top_$*/picture.log)
	klayout -zz -rd source=build/c3d_top_$*/final.png -rd target=$@ -r flow/c3d_top/palette.py
.PHONY: pictures-handshake
pictures-handshake: doc/images/c3d_top_3_2.png doc/images/c3d_top_2_2.png doc/images/c3d_top_4_1.png
