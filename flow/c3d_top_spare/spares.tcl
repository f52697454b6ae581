source flow/c3d_top/setup.tcl
source flow/c3d_tile_eco/edit.tcl
source flow/lib/spares.tcl

# routed top of release 1.1, on the tile's new abstract and timing views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(RELEASE_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_constraints $sdc_file
read_built_constraints $sdc_file
set_dont_use $layout_dont_use
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/release.spef
read_spef $build_dir/release.spef
set slack_before [corner_slacks]

# islands
source $build_dir/islands.tcl
remove_fillers
global_route -start_incremental
lassign [add_spare_islands $spare_islands [read_spare_mix $::env(SPARE_MIX)]] spare_cells tie_nets
utl::info FLW 60 "spares: [llength $spare_cells] cells in [llength $spare_islands] islands"

# tie nets, fill and supplies
route_tie_nets M2 $top_signal_layer $build_dir/spares.drc
spare_fill_and_check $fill_cells $supply_nets
set antennas [check_antennas -report_file $build_dir/spares.antenna.rpt]
if {$antennas} {
  error "spares: $antennas antenna violations"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_parasitic_annotation
report_stage final
set slack_after [corner_slacks]
set handle [open $build_dir/final.clock.rpt w]
report_clock_arrivals $handle
close $handle
report_clock_skew >> $build_dir/final.clock.rpt
report_exchange $build_dir/final.exchange.rpt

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
