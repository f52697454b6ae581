source flow/c3d_tile/setup.tcl
load_stage 3_1_global $sdc_file
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# ports and electrical repair
# Every port that switches gets a buffer of its own, which the later repairs keep.
buffer_ports -inputs -outputs
repair_design

# timing repair
# Setup only, with ideal clocks: hold is repaired behind the clock tree.
repair_timing -setup
global_connect
save_stage 3_2_repair

# detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints
check_macros
check_supplies {VDD VSS}
save_stage 3_place
report_stage 3_place
