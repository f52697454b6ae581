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
SCAN_TILE_STAGE ?= $(TILE_VIEW_STAGE)
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(simulate)" --models $(SIM_MODELS) --library $(KIT_CELL_MODELS)

scan-shift-tile: $(TILE_DIR)/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) --top $(TILE) --netlist $(TILE_DIR)/$(SCAN_STAGE).v --chains $(TILE_DIR)/scan_chains.csv \
	  --work $(CHECKS_DIR)/scan_$(TILE)

scan-shift-top: $(TOP_DIR)/$(SCAN_TOP_STAGE).odb $(TILE_DIR)/$(SCAN_TILE_STAGE).odb
	$(SCAN_SHIFT) --top $(TOP) --netlist $(TOP_DIR)/$(SCAN_TOP_STAGE).v --chains $(TOP_DIR)/scan_chains.csv \
	  --tile-netlist $(TILE_DIR)/$(SCAN_TILE_STAGE).v --tile-chains $(TILE_DIR)/scan_chains.csv \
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

.PHONY: scan-shift-tile scan-shift-top scan-shift-selftest
