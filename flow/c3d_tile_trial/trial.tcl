source flow/c3d_tile/setup.tcl
source flow/c3d_tile_eco/edit.tcl
set ::clock_tree_built 1

# worst setup and hold slack of the paths through some pins or to some ports, in ps, by corner
proc path_slacks {option objects} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $option $objects -path_delay $delay -scenes $corner -group_path_count 1]
      if {![llength $paths]} {
        error "trial: no $check path $option [get_full_name $objects] at the $corner corner"
      }
      dict set slacks $corner $check [expr {1e12 * [[lindex $paths 0] slack]}]
    }
  }
  return $slacks
}

# tile with spares
set build_dir $::env(START_DIR)
load_corners final $sdc_file
set build_dir $::env(BUILD_DIR)
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set slack_before [corner_slacks]
set port_before [path_slacks -to [get_ports xg_error]]
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# connections
source $build_dir/connections.tcl
global_route -start_incremental
set changed_nets {}
foreach name $fix_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "trial: the database already holds net $name"
  }
  odb::dbNet_create $block $name
}

# A spare is dont_touch, which the database also applies to its pins, so it is released for its own connections
# and held again after them.
foreach connection $fix_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "trial: no pin $inst_name/$pin_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "trial: no net $net_name in the database"
  }
  set old [$iterm getNet]
  if {[regexp {^spare_(i[0-9]+)_} $inst_name -> island]} {
    set tie spare_${island}_tie_net
    if {[$iterm isOutputSignal]} {
      set free [expr {$old eq "NULL"}]
    } else {
      set free [expr {$old ne "NULL" && [$old getName] eq $tie}]
    }
    if {!$free} {
      error "trial: $inst_name/$pin_name is not free"
    }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed_nets [$old getName]
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend changed_nets $net_name
  utl::info FLW 70 "trial: $inst_name/$pin_name moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
set changed_nets [lsort -unique $changed_nets]

# routes of the changed nets alone, between M2 and M6
set destroyed {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
}
global_route -end_incremental
set drc_file $build_dir/trial.drc
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 -output_drc $drc_file -verbose 1
if {[file exists $drc_file] && [file size $drc_file]} {
  set handle [open $drc_file]
  set violations [regexp -all -line {^violation} [read $handle]]
  close $handle
  error "trial: $violations routing violations left, see $drc_file"
}

# cells and fill as they were
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "trial: $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    error "trial: $name was changed"
  }
  dict unset cells_before $name
}
if {[dict size $cells_before]} {
  error "trial: [dict size $cells_before] cells were removed, such as [lindex [dict keys $cells_before] 0]"
}
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/trial.antenna.rpt]
if {$antennas} {
  error "trial: $antennas antenna violations"
}

save_stage final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
set slack_after [corner_slacks]
set port_after [path_slacks -to [get_ports xg_error]]
set spare_slacks {}
foreach spare $fix_spares {
  set name [lindex $spare 0]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set spare_slacks $name/[[$iterm getMTerm] getName] [path_slacks -through [get_pins $name/[[$iterm getMTerm] getName]]]
    }
  }
}

# report
set report [open $build_dir/trial.rpt w]
puts $report "spares used: [llength $fix_spares]"
puts $report [format "  %-22s %-22s %9s %9s  %s" spare cell x_um y_um "stands for"]
foreach spare $fix_spares {
  lassign $spare name master cell
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-22s %-22s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] $cell]
}
puts $report "nets changed: [llength $changed_nets], [llength $destroyed] of them with their wires destroyed"
foreach name $changed_nets {
  puts $report "  $name"
}
puts $report "antenna violations: $antennas"
puts $report ""
puts $report "worst slack in ps, extracted"
puts $report [format "%-6s %-6s %10s %10s" corner check spares trial]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $report [format "%-6s %-6s %10.1f %10.1f" $corner $check [dict get $slack_before $corner $check] \
      [dict get $slack_after $corner $check]]
  }
}
puts $report ""
puts $report "worst slack in ps to xg_error, extracted"
puts $report [format "%-6s %-6s %10s %10s" corner check spares trial]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $report [format "%-6s %-6s %10.1f %10.1f" $corner $check [dict get $port_before $corner $check] \
      [dict get $port_after $corner $check]]
  }
}
puts $report ""
puts $report "worst slack in ps through the outputs of the spares, extracted"
puts $report [format "%-22s %-6s %10s %10s" pin check slow fast]
dict for {pin slacks} $spare_slacks {
  foreach check {setup hold} {
    puts $report [format "%-22s %-6s %10.1f %10.1f" $pin $check [dict get $slacks slow $check] \
      [dict get $slacks fast $check]]
  }
}
close $report
