source flow/c3d_tile/setup.tcl
set ::clock_tree_built 1
load_corners 5_2_route $sdc_file
set_routing_layers -signal M2-M6 -clock M4-M6
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# last violations
# Setup at the slow corner, hold at both, and the electrical limits, on the extracted wires of the routed tile.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
utl::info FLW 30 "eco: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $electrical electrical violations"

# A clean tile passes unchanged, since a database saved after extraction would lose the router's patches. The
# copies take the time of the copy, or make would find the stage older than its input.
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  foreach kind {odb def v} {
    file copy -force $build_dir/5_2_route.$kind $build_dir/5_3_eco.$kind
    file mtime $build_dir/5_3_eco.$kind [clock seconds]
  }
  report_stage 5_3_eco
  exit
}

# repair on the routed tile
# Changed cells are placed again and their nets routed anew from incremental global routes.
set_wire_rc -clock -layer M5
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 \
  -output_drc $build_dir/5_3_eco.drc -verbose 1

check_constraints
check_macros
check_supplies {VDD VSS}
save_stage 5_3_eco
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 5_3_eco
