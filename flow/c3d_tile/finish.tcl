source flow/c3d_tile/setup.tcl
set ::clock_tree_built 1
load_corners $::env(FINISH_FROM) $sdc_file

# fill
# Every gap in the rows gets a filler of its neighbours' threshold voltage, without decaps, whose first metal could
# meet the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

check_macros
check_supplies {VDD VSS}
save_stage final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
report_clock_skew -digits 1 >> $build_dir/final.rpt
