set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
flow_source $::env(SET_RC_TCL)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and are never merged or dropped for being constant or equal, so that the sign-off's
# register-by-register comparison with the RTL holds, and each keeps the polarity of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_options [list -top $top]
foreach define $::env(SYNTH_DEFINES) {
  lappend read_options -define $define
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
