# functional ECO on the released tile
# The patches in eco/ apply to copies of the released RTL and benches under build/eco at every make call. Only copies
# whose content changes are written again, so that the stages below follow the patches and not the copying.
ECO_DIR := build/eco
ECO_PATCHES := eco/1_ring_queue_rtl.patch eco/2_ring_queue_bench.patch
ECO_APPLY := $(shell python3 scripts/apply_patches.py --out $(ECO_DIR) --source rtl --source tb $(ECO_PATCHES) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(ECO_APPLY))
endif

-include flow/c3d_tile_eco/eco.mk

# sign-off of the tile after the ECO, against the released layout as its start
.PHONY: signoff-tile-eco ci-signoff-tile-eco
signoff-tile-eco: $(TILE_FINAL_DIR)/final.gds $(TILE_FINAL_DIR)/final.def
	signoff run signoff/c3d_tile_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/c3d_tile_eco.full
ci-signoff-tile-eco:
	signoff run signoff/c3d_tile_eco.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_tile_eco.ci
