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
  TOP_SPARE_POINTS="$(POWER_TOP_SPARE_POINTS)" TILE_FINISH_FROM=5_4_recover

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
