source flow/c3d_top/setup.tcl
load_stage 3_1_global $sdc_file
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use $layout_dont_use
estimate_parasitics -placement

# ports and electrical repair
# Every port that switches gets a buffer of its own, kept through the later repairs. Ports under case analysis get
# neither a buffer nor a tree, so the test controls are freed meanwhile and held at their functional values after.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# timing repair
# Setup only, with ideal clocks: hold is repaired behind the clock tree.
repair_timing -setup
global_connect
save_stage 3_2_repair

# detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints $asynchronous_inputs
check_macros
check_supplies $supply_nets
save_stage 3_place
report_stage 3_place

# exchange hops
report_exchange $build_dir/3_place.exchange.rpt
