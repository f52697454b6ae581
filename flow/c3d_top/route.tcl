source flow/c3d_top/setup.tcl
load_corners 5_1_grt $sdc_file
read_built_constraints $sdc_file
set_dont_use $layout_dont_use
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer $route_adjustment
global_route
detailed_route -output_drc $build_dir/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_end_iter 64 -verbose 1
save_stage 5_route
