source flow/c3d_top/setup.tcl
source flow/lib/recover.tcl
load_corners 5_3_eco $sdc_file
read_built_constraints $sdc_file
set_dont_use $layout_dont_use
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

recover_threshold_voltage [expr {double($::env(RECOVER_MARGIN))}] $build_dir/5_4_recover.swaps
