source flow/c3d_tile/setup.tcl
set ::clock_tree_built 1
load_corners 4_cts $sdc_file
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# global route
# Every layer gives up a quarter of its tracks to the detailed router's pin access and vias. Nothing runs above
# M6, which the top keeps for itself over the tile.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -guide_file $build_dir/5_1_grt.guide -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
# Hold keeps 5 ps in hand, since flat timing across both levels can read hold inside a block a few picoseconds
# worse than the block alone.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

check_constraints
check_macros
check_supplies {VDD VSS}
save_stage 5_1_grt
report_stage 5_1_grt
