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

# chain entries
# Chains 0 to 3 enter tile 0 straight from their ports, as the RTL connects them. A port's earliest change, at the
# mean clock arrival less the early derate, would reach the tile's first cells a few picoseconds before the tile's
# input budget allows, and no hold check sees that budget. Each of these inputs therefore gets SCAN_ENTRY_BUFFERS
# more buffers in a row, kept through the later repairs: one on the tiles of release 1.x, three on those of release
# 2.0, whose root gate sets their registers' clock about 28 ps later at FF.
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  for {set stage 1} {$stage <= $::env(SCAN_ENTRY_BUFFERS)} {incr stage} {
    set name [expr {$stage == 1 ? "scan_entry_$chain" : "scan_entry_${chain}_$stage"}]
    set pin [get_pins "g_tile\\\[0\\\].u_tile/scan_in\\\[$chain\\\]"]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name $name]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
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
