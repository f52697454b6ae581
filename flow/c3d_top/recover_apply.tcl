source flow/c3d_top/setup.tcl
source flow/lib/recover.tcl
load_corners 5_3_eco $sdc_file
read_built_constraints $sdc_file
set_dont_use $layout_dont_use

apply_swaps $build_dir/5_4_recover.swaps
check_placement -verbose
save_stage 5_4_recover
report_stage 5_4_recover
