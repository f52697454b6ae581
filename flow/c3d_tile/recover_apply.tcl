source flow/c3d_tile/setup.tcl
source flow/lib/recover.tcl
set ::clock_tree_built 1
load_corners 5_3_eco $sdc_file

apply_swaps $build_dir/5_4_recover.swaps
check_placement -verbose
save_stage 5_4_recover
report_stage 5_4_recover
