source flow/lib/stage.tcl
set corner $::env(CORNER)
set tag $::env(CORNER_TAG)
set views_dir $::env(VIEWS_DIR)

# One corner a session: with several corners loaded, every view would take the slow clock to output.
read_views $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 60 "views: mean insertion delay [format %.1f [mean_clock_arrival clk]] ps at the $corner corner"

# timing view
# The model drops every exception that has -to, the reset bounds and hold exclusions included, so the paths from
# the asynchronous resets are taken out by the exceptions file that follows.
if {$::env(VIEWS_EXCEPTIONS) ne ""} {
  read_sdc $::env(VIEWS_EXCEPTIONS)
}
write_timing_model -library_name c3d_top_$tag $views_dir/c3d_top_$tag.lib

# abstract
# The top routes M1 to M7 and lays its grid on M8 and M9, so the abstract blocks every occupied layer but at the
# pins. The PLL keep-out is opened afterwards, from its rectangle and the straps across it as listed here.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
  source flow/handoff/keepout.tcl
}
