source flow/c3d_tile/setup.tcl
load_stage 2_floorplan $sdc_file
set_routing_layers -signal M2-M6 -clock M4-M6

# global placement
global_placement -timing_driven -density 0.60

# scan chains
# Stitched by location once the flops have places, four chains of equal length on clk.
stitch_scan_chains scan_in scan_out 4 $build_dir/scan_chains.csv
global_connect

check_constraints
check_macros
check_supplies {VDD VSS} 0
save_stage 3_1_global
estimate_parasitics -placement
report_stage 3_1_global
