source flow/c3d_tile/setup.tcl
source flow/c3d_tile_eco/edit.tcl
source flow/lib/spares.tcl
set ::clock_tree_built 1

# released database
set build_dir $::env(RELEASE_DIR)
load_corners final $sdc_file
set build_dir $::env(BUILD_DIR)
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set slack_before [corner_slacks]

# islands
source $build_dir/islands.tcl
remove_fillers
global_route -start_incremental
lassign [add_spare_islands $spare_islands [read_spare_mix $::env(SPARE_MIX)]] spare_cells tie_nets
utl::info FLW 60 "spares: [llength $spare_cells] cells in [llength $spare_islands] islands"

# tie nets, fill and supplies
route_tie_nets M2 M6 $build_dir/spares.drc
spare_fill_and_check {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} {VDD VSS}
set antennas [check_antennas -report_file $build_dir/spares.antenna.rpt]
if {$antennas} {
  error "spares: $antennas antenna violations"
}

save_stage final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
set slack_after [corner_slacks]

# report
set report [open $build_dir/spares.rpt w]
puts $report "spare and tie cells: [llength $spare_cells] in [llength $spare_islands] islands"
puts $report ""
puts $report "worst slack in ps, extracted"
puts $report [format "%-6s %-6s %10s %10s" corner check released spares]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $report [format "%-6s %-6s %10.1f %10.1f" $corner $check [dict get $slack_before $corner $check] \
      [dict get $slack_after $corner $check]]
  }
}
close $report
