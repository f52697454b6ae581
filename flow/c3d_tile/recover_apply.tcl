source flow/c3d_tile/setup.tcl
set ::clock_tree_built 1
load_corners 5_3_eco $sdc_file

# the swaps of the recovery, on the routed database as the router left it
set swaps [open $build_dir/5_4_recover.swaps]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name target
  replace_cell $name $target
  incr count
}
close $swaps
utl::info FLW 41 "recover: $count cells swapped"

check_placement -verbose
save_stage 5_4_recover
report_stage 5_4_recover
