source flow/c3d_tile/setup.tcl
set ::clock_tree_built 1
load_corners 5_1_grt $sdc_file
set_routing_layers -signal M2-M6 -clock M4-M6

# detailed route
# The router follows the guides of the global route on M2 to M6 and writes what it leaves to the DRC report.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 \
  -output_drc $build_dir/5_2_route.drc -verbose 1
check_macros

# The database is saved before extraction, which drops the router's patches.
save_stage 5_2_route
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 5_2_route
report_clock_skew -digits 1 >> $build_dir/5_2_route.rpt
