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

check_constraints
check_macros
check_supplies $supply_nets
save_stage 3_place
report_stage 3_place

# Exchange hops R1 to R5, each as the straight distance from its launch pin to its capture pin. The longest hop
# and the worst slack of each are reported.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc report_hop {handle name args} {
  set longest {0 0 ""}
  set worst {1e9 0 ""}
  set paths {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    lappend paths $path
  }
  foreach path $paths {
    set points [get_property $path points]
    lassign [pin_location [get_property [lindex $points 0] pin]] x0 y0
    lassign [pin_location [get_property [lindex $points end] pin]] x1 y1
    set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set slack [get_property $path slack]
    set label "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    if {$length > [lindex $longest 1]} {
      set longest [list $slack $length $label]
    }
    if {$slack < [lindex $worst 0]} {
      set worst [list $slack $length $label]
    }
  }
  puts $handle [format "%-9s %5d paths  longest %6.1f um, slack %6.1f ps: %s" $name [llength $paths] \
    [lindex $longest 1] [lindex $longest 0] [lindex $longest 2]]
  puts $handle [format "%-9s %5s        worst   %6.1f um, slack %6.1f ps: %s" "" "" \
    [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
}
set gather [get_cells -hierarchical *g_gather*slice_q*]
set center [get_cells -hierarchical *u_xchg.center_data*]
set broadcast [get_cells -hierarchical *g_broadcast*vector_q*]
set handle [open $build_dir/3_place.exchange.rpt w]
report_hop $handle "R1 -> R2" -through [get_pins -hierarchical *u_tile/xg_data*] -to $gather
report_hop $handle "R2 -> R3" -from $gather -to $center
report_hop $handle "R3 -> R4" -from $center -to $broadcast
report_hop $handle "R4 -> R5" -from $broadcast -to [get_pins -hierarchical *u_tile/xb_data*]
close $handle
