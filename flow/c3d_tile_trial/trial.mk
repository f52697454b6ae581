# trial of a metal-only fix on the spare cells of the tile with spares, never shipped
# The patches in eco/trial/ apply at every make call to the sources in build/eco, which release 1.2 keeps from 1.1.
# All of them give the trial's RTL and bench in build/trial, and the bench patch alone gives the trial's bench with
# the RTL of release 1.2 in build/trial_bench. Only copies whose content changes are written again.
TRIAL_DIR := build/c3d_tile_trial
TRIAL_SOURCE := build/trial
TRIAL_BENCH_SOURCE := build/trial_bench
TRIAL_PATCHES := $(sort $(wildcard eco/trial/*.patch))
TRIAL_BENCH_PATCH := eco/trial/2_error_hold_bench.patch
TRIAL_APPLY := $(shell python3 scripts/apply_patches.py --out $(TRIAL_SOURCE) --source $(ECO_DIR)/rtl \
  --source $(ECO_DIR)/tb $(TRIAL_PATCHES) 2>&1 && python3 scripts/apply_patches.py --out $(TRIAL_BENCH_SOURCE) \
  --source $(ECO_DIR)/rtl --source $(ECO_DIR)/tb $(TRIAL_BENCH_PATCH) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(TRIAL_APPLY))
endif
TRIAL_RTL = $(patsubst rtl/%,$(TRIAL_SOURCE)/rtl/%,$(TILE_RTL))

# the tile with spares that the trial changes
TRIAL_START_DIR ?= $(TILE_SPARE_DIR)

# synthesis of the trial's RTL, as the release's, for its sign-off
$(TRIAL_DIR)/1_synth/synth.v: $(TRIAL_RTL) $(TILE_SDC) tools/synth.tcl designs/c3d_tile_trial.json
	mkdir -p $(TRIAL_DIR)
	$(call synthesize,$(TILE),$(TRIAL_DIR)/1_synth,$(TRIAL_RTL),$(TILE_DEFINES),$(TILE_SDC))
	python3 scripts/vt_share.py $@ | tee $(TRIAL_DIR)/1_synth/vt_share.txt

# The same RTL from the spare kinds alone, for the cones. Synthesis maps no register onto a scan flop, so the plain
# flop with the same output (DFFHQNx1) stands for the spare scan flop, which acts as that flop with SE and SI low.
TRIAL_STAND_IN := DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R
$(TRIAL_DIR)/dont_use.txt: $(TILE_SPARE_MIX) scripts/spare_fix.py
	mkdir -p $(TRIAL_DIR)
	python3 scripts/spare_fix.py dont-use --mix $(TILE_SPARE_MIX) --stand-in $(TRIAL_STAND_IN) --keep $(MACROS) \
	  --libs $(SLOW_LIBS) > $@

$(TRIAL_DIR)/1_synth_spares/synth.v: $(TRIAL_RTL) $(TILE_SDC) tools/synth.tcl $(TRIAL_DIR)/dont_use.txt
	SYNTH_DONT_USE="$$(cat $(TRIAL_DIR)/dont_use.txt)" \
	  $(call synthesize,$(TILE),$(TRIAL_DIR)/1_synth_spares,$(TRIAL_RTL),$(TILE_DEFINES),$(TILE_SDC))

# Registers and ports whose function differs from release 1.2's, and their cones on the spares. A register that the
# released netlist lacks has no partner in the comparison, so the new registers are first added to a copy of it with
# their cones. The released netlist with every cone copied in must then compare equal to the new one.
TRIAL_MAP = python3 scripts/spare_fix.py map --released $(TILE_ECO_DIR)/1_synth/synth.v \
  --revised $(TRIAL_DIR)/1_synth_spares/synth.v --differences $(TRIAL_DIR)/compare/differences.txt \
  --def $(TRIAL_START_DIR)/final.def --mix $(TILE_SPARE_MIX) --stand-in $(TRIAL_STAND_IN) --reach 20 \
  --clock-from 'u_ring.error_hold_q$$_DFF_P_=u_ring.error_q$$_DFF_P_'

$(TRIAL_DIR)/connections.tcl: $(TILE_ECO_DIR)/1_synth/synth.v $(TRIAL_DIR)/1_synth_spares/synth.v \
    $(TRIAL_START_DIR)/final.def scripts/spare_fix.py scripts/eco_cones.py tools/compare.sh
	python3 scripts/spare_fix.py new-registers --released $(TILE_ECO_DIR)/1_synth/synth.v \
	  --revised $(TRIAL_DIR)/1_synth_spares/synth.v --mix $(TILE_SPARE_MIX) --stand-in $(TRIAL_STAND_IN) \
	  --out $(TRIAL_DIR)/released_new.v
	$(call compare_netlists,$(TILE),$(TRIAL_DIR)/compare,$(TRIAL_DIR)/released_new.v,$(TRIAL_DIR)/1_synth_spares/synth.v)
	$(TRIAL_MAP) --out $@.new --patched $(TRIAL_DIR)/patched.v > $(TRIAL_DIR)/spares.txt 2>&1 \
	  || (cat $(TRIAL_DIR)/spares.txt; exit 1)
	cat $(TRIAL_DIR)/spares.txt
	$(call compare_netlists,$(TILE),$(TRIAL_DIR)/proof,$(TRIAL_DIR)/patched.v,$(TRIAL_DIR)/1_synth_spares/synth.v)
	test ! -s $(TRIAL_DIR)/proof/differences.txt || (cat $(TRIAL_DIR)/proof/differences.txt; exit 1)
	mv $@.new $@

# the connections in the routed database, the changed nets routed again on M2 to M6
$(TRIAL_DIR)/final.odb: $(TRIAL_START_DIR)/final.odb $(TRIAL_DIR)/connections.tcl flow/c3d_tile_trial/trial.tcl \
    flow/c3d_tile_eco/edit.tcl scripts/eco_changes.py $(TILE_FLOW)
	BUILD_DIR=$(TRIAL_DIR) START_DIR=$(TRIAL_START_DIR) $(call layout,flow/c3d_tile_trial/trial.tcl,$(TRIAL_DIR)/trial.log)
	$(call check_unmatched,$(TRIAL_DIR)/trial.log)
	python3 scripts/eco_changes.py $(TRIAL_START_DIR)/final.def $(TRIAL_DIR)/final.def --list $(TRIAL_DIR)/changes.txt \
	  >> $(TRIAL_DIR)/trial.rpt
	python3 scripts/spare_fix.py wires $(TRIAL_START_DIR)/final.def $(TRIAL_DIR)/final.def --layers M1 M2 M3 M4 M5 M6 \
	  >> $(TRIAL_DIR)/trial.rpt || (cat $(TRIAL_DIR)/trial.rpt; exit 1)
	cat $(TRIAL_DIR)/trial.rpt
$(TRIAL_DIR)/final.def $(TRIAL_DIR)/final.v: $(TRIAL_DIR)/final.odb

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/final.odb flow/c3d_tile/stream.py
	DESIGN=$(TILE) DEF=$(TRIAL_DIR)/final.def GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  ALLOW_EMPTY='(fakeram|fakeregfile)_.*' $(PINNED) klayout -zz -r flow/c3d_tile/stream.py > $(TRIAL_DIR)/stream.log 2>&1 \
	  || (tail -20 $(TRIAL_DIR)/stream.log; exit 1)
	tail -1 $(TRIAL_DIR)/stream.log

# The bench's error_hold run must fail on the RTL of release 1.2, by the width of xg_error, and every tile run of the
# trial's sign-off must pass on the trial's RTL.
TRIAL_BENCH = tb/run_bench.sh --bench tile --config signoff/c3d_tile_trial.toml --jobs $(THREADS)
TRIAL_RELEASE_LOG := build/tb/$(notdir $(TRIAL_BENCH_SOURCE))-tile-lanes16-verilator/logs/test_error_hold.log
.PHONY: trial-synth trial-layout trial-gds trial-bench trial-reach-selftest signoff-tile-trial
trial-bench:
	mkdir -p $(TRIAL_DIR)
	rm -f $(TRIAL_RELEASE_LOG)
	! $(PINNED) $(TRIAL_BENCH) --source $(TRIAL_BENCH_SOURCE) --only error_hold > $(TRIAL_DIR)/bench_release.txt 2>&1 \
	  || (cat $(TRIAL_DIR)/bench_release.txt; echo "trial-bench: error_hold passes on the RTL of release 1.2"; exit 1)
	grep -E 'ERROR: .*xg_error fell after edge [0-9]+, held for 1 cycle' $(TRIAL_RELEASE_LOG) \
	  || (cat $(TRIAL_DIR)/bench_release.txt; tail -5 $(TRIAL_RELEASE_LOG); exit 1)
	$(PINNED) $(TRIAL_BENCH) --source $(TRIAL_SOURCE) | tee $(TRIAL_DIR)/bench_trial.txt; test $${PIPESTATUS[0]} -eq 0

trial-synth: $(TRIAL_DIR)/1_synth/synth.v $(TRIAL_DIR)/1_synth_spares/synth.v
trial-layout: $(TRIAL_DIR)/final.odb
trial-gds: $(TRIAL_DIR)/final.gds

# An earlier fix has taken every two-input NAND spare within reach of the trial's first cell; the mapping must stop
# there, naming the kind, the place and the reach.
TRIAL_TAKEN ?= flow/c3d_tile_trial/taken.txt
trial-reach-selftest: $(TRIAL_DIR)/connections.tcl $(TRIAL_TAKEN)
	rm -f $(TRIAL_DIR)/reach_selftest.tcl
	! $(TRIAL_MAP) --taken $(TRIAL_TAKEN) --out $(TRIAL_DIR)/reach_selftest.tcl \
	  > $(TRIAL_DIR)/reach_selftest.log 2>&1 || (cat $(TRIAL_DIR)/reach_selftest.log; exit 1)
	grep -E 'no free nand2 spare \(NAND2x1_ASAP7_75t_R\) within the reach of 20 um of \([0-9.]+, [0-9.]+\) um' \
	  $(TRIAL_DIR)/reach_selftest.log || (cat $(TRIAL_DIR)/reach_selftest.log; exit 1)

# sign-off of the trial, against the tile with spares as its start
TRIAL_SIGNOFF_PREFIX ?=
TRIAL_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
signoff-tile-trial: $(TRIAL_DIR)/final.gds $(TRIAL_DIR)/final.def $(TRIAL_DIR)/1_synth/synth.v
	$(TRIAL_SIGNOFF_PREFIX) signoff run signoff/c3d_tile_trial.toml -j $(TRIAL_SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/c3d_tile_trial.full
.PHONY: ci-signoff-tile-trial
ci-signoff-tile-trial:
	signoff run signoff/c3d_tile_trial.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_tile_trial.ci

CI_TARGETS += trial-reach-selftest
CI_BENCHES += trial-bench
