source flow/c3d_tile/setup.tcl
source flow/lib/recover.tcl
set ::clock_tree_built 1
load_corners 5_3_eco $sdc_file
set_routing_layers -signal M2-M6 -clock M4-M6
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

recover_threshold_voltage [expr {double($::env(RECOVER_MARGIN))}] $build_dir/5_4_recover.swaps
