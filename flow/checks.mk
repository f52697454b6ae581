CHECKS_DIR := build/checks
SIM_MODELS := sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
KIT_CELL_MODELS := $(addprefix $(KIT_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# lines of a case's expected.txt that a log must hold: $(call expect,PATTERNS,LOG)
expect = while read -r pattern; do grep -qP -- "$$pattern" $(2) || { echo "not found: $$pattern"; exit 1; }; done < $(1)

# scan shift through every chain of the stitched netlists
SCAN_STAGE ?= 3_place
SCAN_TOP_STAGE ?= 3_place
SCAN_TILE_STAGE ?= $(SCAN_STAGE)
scan_tile_dir = $(if $(filter final,$(1)),$(RELEASE_TILE_DIR),$(TILE_DIR))
scan_top_dir = $(if $(filter final,$(1)),$(RELEASE_TOP_DIR),$(TOP_DIR))
# The spare flops of release 1.2 are scan flops that belong to no chain.
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(simulate)" --models $(SIM_MODELS) --library $(KIT_CELL_MODELS) \
  --off-chain 'spare_*'


scan_chains_final = $(if $(filter final,$(1)),$(RELEASE_TILE_DIR)/scan_chains.csv)
scan-shift-tile: $(call scan_tile_dir,$(SCAN_STAGE))/$(SCAN_STAGE).odb $(call scan_chains_final,$(SCAN_STAGE))
	$(SCAN_SHIFT) --top $(TILE) --netlist $(call scan_tile_dir,$(SCAN_STAGE))/$(SCAN_STAGE).v \
	  --chains $(call scan_tile_dir,$(SCAN_STAGE))/scan_chains.csv \
	  --work $(CHECKS_DIR)/scan_$(TILE)

scan-shift-top: $(call scan_top_dir,$(SCAN_TOP_STAGE))/$(SCAN_TOP_STAGE).odb \
    $(if $(filter final,$(SCAN_TOP_STAGE)),$(RELEASE_TOP_DIR)/scan_chains.csv) \
    $(call scan_tile_dir,$(SCAN_TILE_STAGE))/$(SCAN_TILE_STAGE).odb \
    $(call scan_chains_final,$(SCAN_TILE_STAGE))
	$(SCAN_SHIFT) --top $(TOP) --netlist $(call scan_top_dir,$(SCAN_TOP_STAGE))/$(SCAN_TOP_STAGE).v \
	  --chains $(call scan_top_dir,$(SCAN_TOP_STAGE))/scan_chains.csv \
	  --tile-netlist $(call scan_tile_dir,$(SCAN_TILE_STAGE))/$(SCAN_TILE_STAGE).v \
	  --tile-chains $(call scan_tile_dir,$(SCAN_TILE_STAGE))/scan_chains.csv \
	  --work $(CHECKS_DIR)/scan_$(TOP)

# The check must fail on a copy of the tile with the chain faults that tests/cases/scan_bad/make_bad.py plants,
# and name each of them.
scan-shift-selftest: $(TILE_DIR)/$(SCAN_STAGE).odb
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/cases/scan_bad/make_bad.py $(TILE_DIR)/$(SCAN_STAGE).v $(TILE_DIR)/scan_chains.csv \
	  $(CHECKS_DIR)/scan_bad/bad.v
	! $(SCAN_SHIFT) --top $(TILE) --netlist $(CHECKS_DIR)/scan_bad/bad.v --chains $(TILE_DIR)/scan_chains.csv \
	  --work $(CHECKS_DIR)/scan_bad > $(CHECKS_DIR)/scan_bad.log
	$(call expect,tests/cases/scan_bad/expected.txt,$(CHECKS_DIR)/scan_bad.log)
	cat $(CHECKS_DIR)/scan_bad.log

# no unknown control output after both resets, in four states from X: the RTL, and the synthesized top with the
# synthesized tile
XCHECK_BENCH := tb/c3d_xcheck_tb.sv
xcheck_run = { $(simulate) c3d_xcheck_tb $(1)/files.f > $(1).log 2>&1; status=$$?; tail -n 12 $(1).log; \
  [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(1).log; }

xcheck: $(TOP_RTL) $(SIM_MODELS) $(XCHECK_BENCH)
	mkdir -p $(CHECKS_DIR)/xcheck_rtl
	printf '%s\n' $(TOP_RTL) $(SIM_MODELS) $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck_rtl/files.f
	$(call xcheck_run,$(CHECKS_DIR)/xcheck_rtl)

# The kit has models of the regular threshold cells alone, and the other cells share their function.
kit_flavours = sed -E -e '1i `timescale 1ns/1ps' -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(1) > $(2)

xcheck-netlist: $(TOP_DIR)/1_synth/synth.v $(TILE_FINAL_DIR)/1_synth/synth.v $(SIM_MODELS) $(XCHECK_BENCH)
	mkdir -p $(CHECKS_DIR)/xcheck_netlist
	$(call kit_flavours,$(TOP_DIR)/1_synth/synth.v,$(CHECKS_DIR)/xcheck_netlist/top.v)
	$(call kit_flavours,$(TILE_FINAL_DIR)/1_synth/synth.v,$(CHECKS_DIR)/xcheck_netlist/tile.v)
	printf '%s\n' $(filter %/c3d_pkg.sv,$(TOP_RTL)) $(CHECKS_DIR)/xcheck_netlist/top.v $(CHECKS_DIR)/xcheck_netlist/tile.v $(SIM_MODELS) \
	  $(addprefix -v ,$(KIT_CELL_MODELS)) $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck_netlist/files.f
	$(call xcheck_run,$(CHECKS_DIR)/xcheck_netlist)

# The check must fail on a copy of the RTL in which tests/cases/xcheck_bad/no_reset.patch takes the reset from the
# output FIFO's count and from the ring shift register, and name both outputs.
xcheck-selftest: $(TOP_RTL) $(SIM_MODELS) $(XCHECK_BENCH)
	rm -rf $(CHECKS_DIR)/xcheck_bad
	mkdir -p $(CHECKS_DIR)/xcheck_bad
	cp -r rtl $(CHECKS_DIR)/xcheck_bad/
	patch -s -p1 -d $(CHECKS_DIR)/xcheck_bad < tests/cases/xcheck_bad/no_reset.patch
	printf '%s\n' $(addprefix $(CHECKS_DIR)/xcheck_bad/,$(TOP_RTL)) $(SIM_MODELS) $(XCHECK_BENCH) \
	  > $(CHECKS_DIR)/xcheck_bad/files.f
	! $(call xcheck_run,$(CHECKS_DIR)/xcheck_bad)
	$(call expect,tests/cases/xcheck_bad/expected.txt,$(CHECKS_DIR)/xcheck_bad.log)

.PHONY: scan-shift-tile scan-shift-top scan-shift-selftest xcheck xcheck-netlist xcheck-selftest

# A recipe that pipes the SLVT share check into tee must fail on a netlist of two SLVT cells and one RVT cell.
.PHONY: vt-share-over vt-share-selftest
vt-share-over:
	python3 scripts/vt_share.py tests/cases/vt_share_over/netlist.v | tee $(CHECKS_DIR)/vt_share_over.txt
vt-share-selftest:
	mkdir -p $(CHECKS_DIR)
	! $(MAKE) --no-print-directory vt-share-over 2> $(CHECKS_DIR)/vt_share_over.err
	grep -F "SLVT share 66.7 % is over the limit of 35.0 %" $(CHECKS_DIR)/vt_share_over.err
CI_TARGETS += vt-share-selftest
