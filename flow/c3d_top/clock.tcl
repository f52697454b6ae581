source flow/c3d_top/setup.tcl
load_corners 3_place $sdc_file
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use $layout_dont_use

# The exchange fences have served placement. They are dropped, so that tree and hold cells may stand beside the
# registers that they serve, and no later legalization has to keep to them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock wires are estimated on M5, which carries the trunks, rather than by the kit's default of 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock trees
# One call builds both trees. The tile views carry their insertion delay as max_clock_tree_path, so the tree
# reaches each tile's clock pin that much ahead of the top's registers.
if {$tile_clock_tree} {
  build_tile_clock_tree
  clock_tree_synthesis -no_gate_clones
} else {
  clock_tree_synthesis
}
read_built_constraints $sdc_file
estimate_parasitics -placement
if {$tile_clock_tree && $tile_clock_rows} {
  set_tile_clock_rows
} elseif {$tile_clock_tree} {
  set_tile_clock_lead
}
set handle [open $build_dir/4_cts.clock.rpt w]
report_clock_arrivals $handle
close $handle

# setup and hold repair
repair_both
global_connect

# detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints $asynchronous_inputs
check_macros
check_supplies $supply_nets
save_stage 4_cts
report_stage 4_cts
set handle [open $build_dir/4_cts.clock.rpt a]
puts $handle "after repair and detailed placement"
report_clock_arrivals $handle
close $handle
report_clock_skew >> $build_dir/4_cts.clock.rpt
