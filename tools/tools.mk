# Each heavy run takes THREADS threads on the cores CPUS, so that runs repeat alike and leave the other cores free.
THREADS ?= 8
CPUS ?= 0-7
PINNED = taskset -c $(CPUS)

# synthesis of a block: $(call synthesize,TOP,FOLDER,FILES,DEFINES,SDC)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_DEFINES="$(4)" SYNTH_SDC=$(5) \
  SYNTH_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) $(PINNED) gatesyn tools/synth.tcl > $(2).log 2>&1 \
  || (tail -20 $(2).log; exit 1)

# one layout step, a Tcl script of OpenROAD commands: $(call layout,SCRIPT,LOG)
layout = $(PINNED) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# pictures come from OpenROAD, which reads the layout as DEF: $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PINNED) openroad -no_splash -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
# the same with the GUI's selection, for a script that ends in exit
picture_selected = QT_QPA_PLATFORM=offscreen $(PINNED) openroad -gui -no_splash $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# A constraint that names nothing leaves one of these warnings in the log of the step that read it.
UNMATCHED_CONSTRAINTS := STA-0101|STA-0132|STA-0349|STA-0351|STA-0354|STA-0355|STA-0361|STA-0363|STA-0366|STA-0471|SDC-002
check_unmatched = ! grep -E '$(UNMATCHED_CONSTRAINTS)' $(1)

# equivalence of a netlist with the RTL, proved only by exit 0:
# $(call equivalence,TOP,FOLDER,NETLIST,STAGES,FILES,DEFINES,SCAN_OUTPUTS,CONSTANTS)
equivalence = EQUIV_FILES="$(5)" EQUIV_DEFINES="$(6)" EQUIV_SCAN_OUTPUTS="$(7)" EQUIV_CONSTANTS="$(8)" \
  SLOW_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) CPUS=$(CPUS) tools/equiv.sh $(1) $(2) $(3) $(4) > $(2).log 2>&1 \
  || (tail -20 $(2).log; exit 1)

# registers of two netlists paired by name, with the points that differ written to FOLDER/differences.txt; it fails
# only where the comparison has no complete answer: $(call compare_netlists,TOP,FOLDER,GOLDEN,CANDIDATE)
compare_netlists = SLOW_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) CPUS=$(CPUS) tools/compare.sh $(1) $(2) $(3) $(4) \
  > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# four-state simulation from X of a file list, cells untimed: $(simulate) TOP FILE_LIST [+PLUSARG ...]
simulate = THREADS=$(THREADS) CPUS=$(CPUS) tools/simulate.sh
