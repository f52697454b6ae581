source flow/c3d_tile/setup.tcl
source flow/c3d_tile_eco/edit.tcl
set ::clock_tree_built 1

# released database
set build_dir $::env(RELEASE_DIR)
load_corners final $sdc_file
set build_dir $::env(BUILD_DIR)
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set slack_before [corner_slacks]
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# cones
source $build_dir/cones.tcl
foreach inst [$block getInsts] {
  if {[string match $eco_prefix* [$inst getName]]} {
    error "eco: the database already holds [$inst getName]"
  }
}
remove_fillers
global_route -start_incremental
set new_cells [copy_cones $eco_leaves $eco_cells $eco_endpoints]
set removed_cells [sweep_cones $::eco_old_nets]
utl::info FLW 50 "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"

# placement of the new cells alone
place_near_pins $new_cells
legalize_new_cells $new_cells

# routes of the changed nets
set changed_nets [lsort -unique [concat $::eco_touched_nets [nets_of $new_cells]]]
set unwired [route_changed_nets $changed_nets 1]

# repair of the changed paths
# Slack is judged on the extracted wires. Repair runs only where a changed path ends below the released tile's worst
# setup slack, so that the ECO leaves the tile's worst path where it was, and every cell but those of the new cones is
# held, so that the rest of the tile stays as released.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set slack_routed [corner_slacks]
set setup_margin [expr {floor([dict get $slack_before slow setup]) - 1}]
set missing [missed_endpoints $setup_margin]
set changed_endpoints [changed_path_endpoints $new_cells]
foreach pin $missing {
  if {$pin ni $changed_endpoints} {
    error "eco: $pin misses timing but lies on no changed path"
  }
}
set repaired {}
set cone_resized {}
set repair_nets {}
if {[llength $missing]} {
  utl::info FLW 51 "eco: [llength $missing] endpoints of changed paths end below $setup_margin ps, such as [lindex $missing 0]"
  set held {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object getName] ni $new_cells && [$object getName] ni $::eco_new_nets && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  set names_before {}
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -hold -hold_margin 5
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend repaired [$inst getName]
    }
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  legalize_new_cells [concat $new_cells $repaired]

  # only the nets of added, resized or moved cells are routed again
  set changed_cells $repaired
  foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [dict get $names_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      lappend cone_resized $name
    }
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed_cells $name
    }
  }
  set repair_nets [nets_of $changed_cells]
  route_changed_nets $repair_nets 2
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set missing [missed_endpoints]
  if {[llength $missing]} {
    error "eco: [llength $missing] endpoints still miss timing after repair, such as [lindex $missing 0]"
  }
  set short [missed_endpoints $setup_margin]
  if {[llength $short]} {
    utl::warn FLW 52 "eco: [llength $short] endpoints of changed paths still end below $setup_margin ps, such as [lindex $short 0]"
  }
}

# fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "eco: [$inst getName] is not placed"
  }
}
check_macros
check_supplies {VDD VSS}
set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
if {$antennas} {
  error "eco: $antennas antenna violations"
}

save_stage final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
set slack_after [corner_slacks]

# report
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]
      && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend resized "$name [dict get $masters_before $name] [[$inst getMaster] getName]"
  }
}
set report [open $build_dir/eco.rpt w]
puts $report "cells of the copied cones: [llength $new_cells]"
puts $report "cells added by repair: [llength $repaired]"
puts $report "cells of the cones resized by repair: [llength $cone_resized]"
puts $report "cells removed by the sweep: [llength $removed_cells]"
puts $report "cells resized: [llength $resized]"
puts $report "nets routed after the edit: [llength $changed_nets], [llength $unwired] of them existing nets whose wires were destroyed"
puts $report "nets routed again after repair: [llength $repair_nets]"
puts $report "antenna violations: $antennas"
puts $report "setup margin of the repair: $setup_margin ps"
puts $report ""
puts $report "worst slack in ps, extracted"
puts $report [format "%-6s %-6s %10s %10s %10s" corner check released routed final]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $report [format "%-6s %-6s %10.1f %10.1f %10.1f" $corner $check [dict get $slack_before $corner $check] \
      [dict get $slack_routed $corner $check] [dict get $slack_after $corner $check]]
  }
}
puts $report ""
foreach name [lsort $removed_cells] {
  puts $report "removed $name"
}
foreach line $resized {
  puts $report "resized $line"
}
close $report
