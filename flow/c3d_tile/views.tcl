source flow/c3d_tile/setup.tcl
set corner $::env(CORNER)
set tag $::env(CORNER_TAG)
set views_dir $::env(VIEWS_DIR)

# One corner a session: with several corners loaded, every view would take the slow clock to output.
set ::clock_tree_built 1
read_views $corner
read_db $build_dir/final.odb
read_constraints $::env(VIEWS_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
utl::info FLW 40 "views: mean insertion delay [format %.1f [mean_clock_arrival clk]] ps at the $corner corner"

# timing view
write_timing_model -library_name c3d_tile_$tag $views_dir/c3d_tile_$tag.lib

# abstract
# The tile routes M1 to M6 over its whole outline, so the abstract blocks these layers everywhere but at its pins,
# and the top crosses it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/c3d_tile.lef
}
