source flow/c3d_top/setup.tcl
load_corners $::env(FINISH_FROM) $sdc_file
read_built_constraints $sdc_file
set_dont_use $layout_dont_use

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies $supply_nets

# The kit gives M8 and M9 no resistance, which the grid analysis needs; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires
# The extraction is read back from its SPEF, since the timer is left without it otherwise.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_parasitic_annotation
report_stage final
set handle [open $build_dir/final.clock.rpt w]
report_clock_arrivals $handle
close $handle
report_clock_skew >> $build_dir/final.clock.rpt

# exchange hops
report_exchange $build_dir/final.exchange.rpt
