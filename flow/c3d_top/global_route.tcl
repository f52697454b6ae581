source flow/c3d_top/setup.tcl
load_corners 4_cts $sdc_file
read_built_constraints $sdc_file
set_dont_use $layout_dont_use

# Signals route on M2 to M7 and never on M8 or M9, which carry the supply alone. Over the tiles only M7 is
# free, since their views block M1 to M6; the keep-out blocks every layer below M8.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer $route_adjustment
global_route -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# repair on the global routes
global_route -start_incremental
# The scan enable tree is held constant in the functional mode, so its slew is repaired with the controls free.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_both
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

check_placement -verbose
check_supplies $supply_nets
save_stage 5_1_grt
report_stage 5_1_grt
set handle [open $build_dir/5_1_grt.clock.rpt w]
report_clock_arrivals $handle
close $handle

# Detailed routing starts only from a global route whose setup is nearly met.
if {[worst_slack -max] < $routing_slack_floor} {
  error "global route: worst setup slack [worst_slack -max] ps, below $routing_slack_floor ps"
}
