source flow/c3d_top/setup.tcl
load_corners 5_route $sdc_file
read_built_constraints $sdc_file
set_dont_use $layout_dont_use
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# last violations
# Setup and hold at every corner and the electrical limits, on the extracted wires of the routed top.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 30 "eco: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $electrical electrical violations"

# A clean top passes unchanged, since a database saved after extraction would lose the router's patches. The
# copies take the time of the copy, or make would find the stage older than its input.
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  foreach kind {odb def v} {
    file copy -force $build_dir/5_route.$kind $build_dir/5_3_eco.$kind
    file mtime $build_dir/5_3_eco.$kind [clock seconds]
  }
  report_stage 5_3_eco
  exit
}

# repair on the routed top
# Changed cells are placed again and their nets routed anew from incremental global routes.
global_route -start_incremental
repair_design
repair_both
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -droute_end_iter 64 \
  -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1

check_macros
check_supplies $supply_nets
save_stage 5_3_eco
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 5_3_eco
