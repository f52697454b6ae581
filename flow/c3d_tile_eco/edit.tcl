# worst setup and hold slack of each corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks $corner setup [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] max]}]
    dict set slacks $corner hold [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] min]}]
  }
  return $slacks
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::eco_new_nets $name
  }
  return $net
}

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name for $name"
  }
  lappend ::eco_new_cells $name
  odb::dbInst_create [ord::get_db_block] $master $name
}

# Net of the database that a leaf of a cone reads. A port is read behind its input buffer. A register whose
# scan flop has the other output polarity than the synthesized flop is read through a new inverter.
proc leaf_net {key kind args} {
  set block [ord::get_db_block]
  switch $kind {
    port {
      set port [$block findBTerm [lindex $args 0]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "eco: leaf port [lindex $args 0] is not in the database"
      }
      set net [$port getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set tie [new_cell ${key}_tie [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set net [new_net $key]
      [$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
      return $net
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: leaf $inst_name is not in the database"
      }
      set iterm [$inst findITerm $pin_name]
      set inverted 0
      if {$iterm eq "NULL"} {
        set other [dict get {Q QN QN Q} $pin_name]
        set iterm [$inst findITerm $other]
        set inverted 1
        if {$iterm eq "NULL"} {
          error "eco: leaf $inst_name has neither $pin_name nor $other"
        }
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net ${key}_source]
        $iterm connect $net
      }
      lappend ::eco_touched_nets [$net getName]
      if {$inverted} {
        set inverter [new_cell ${key}_inverter INVx1_ASAP7_75t_R]
        [$inverter findITerm A] connect $net
        set net [new_net $key]
        [$inverter findITerm Y] connect $net
      }
      return $net
    }
  }
}

# Copies the cones, connects their leaves and moves each register input onto its new cone. Returns the new cells;
# the nets that the registers left are kept in ::eco_old_nets.
proc copy_cones {leaves cells endpoints} {
  set block [ord::get_db_block]
  set ::eco_new_cells {}
  set ::eco_new_nets {}
  set ::eco_touched_nets {}
  set ::eco_old_nets {}
  set nets {}
  foreach leaf $leaves {
    dict set nets [lindex $leaf 0] [leaf_net {*}$leaf]
  }
  foreach cell $cells {
    lassign $cell name master_name pins
    set inst [new_cell $name $master_name]
    dict for {pin key} $pins {
      if {![dict exists $nets $key]} {
        dict set nets $key [new_net $key]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $master_name has no pin $pin"
      }
      $iterm connect [dict get $nets $key]
    }
  }
  foreach endpoint $endpoints {
    lassign $endpoint inst_name pin_name key
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco: register input $inst_name/$pin_name is not in the database"
    }
    if {![dict exists $nets $key]} {
      error "eco: the cone of $inst_name/$pin_name is missing"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend ::eco_old_nets [$old getName]
      lappend ::eco_touched_nets [$old getName]
      $iterm disconnect
    }
    $iterm connect [dict get $nets $key]
    lappend ::eco_touched_nets [[dict get $nets $key] getName]
    utl::info FLW 52 "eco: $inst_name/$pin_name moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [[dict get $nets $key] getName]"
  }
  return $::eco_new_cells
}

# macros, and cells with a clock pin
proc boundary_cell {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc signal_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Removes the gates behind the old nets that drive nothing any more, again and again, and the nets left empty.
# Registers, clock gates and macros stay. Returns the removed cells.
proc sweep_cones {old_nets} {
  set block [ord::get_db_block]
  set removed {}
  set pending $old_nets
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [signal_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[boundary_cell $master] || [$inst isDoNotTouch]} {
        continue
      }
      set outputs_loaded 0
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [signal_loads [$pin getNet]]} {
          set outputs_loaded 1
        }
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [[$pin getNet] getName]
        }
      }
      if {$outputs_loaded} {
        continue
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend pending {*}$inputs
      lappend ::eco_touched_nets {*}$inputs
    }
    set net [$block findNet [$net getName]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set ::eco_touched_nets [lmap name [lsort -unique $::eco_touched_nets] {
    expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
  }]
  return $removed
}

proc nets_of {cells} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  lsort -unique $nets
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean place of the pins it is wired to, the other new cells moving with it, for a few
# rounds; the legalizer then finds it a site nearby.
proc place_near_pins {cells} {
  set block [ord::get_db_block]
  set places {}
  set fixed_x 0
  set fixed_y 0
  set fixed_count 0
  foreach net_name [nets_of $cells] {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ni $cells && [$iterm getSigType] ni {POWER GROUND}} {
        lassign [centre [[$iterm getInst] getBBox]] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed_count
      }
    }
  }
  if {$fixed_count == 0} {
    error "eco: the new cells reach no placed pin"
  }
  foreach name $cells {
    dict set places $name [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach name $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name} {
            continue
          }
          if {[dict exists $places $other_name]} {
            lassign [dict get $places $other_name] x y
          } else {
            lassign [centre [[$other getInst] getBBox]] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach port [[$iterm getNet] getBTerms] {
          lassign [centre [$port getBBox]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  dict for {name place} $places {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign $place x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Legalizes the new cells with every other cell locked where it stands.
proc legalize_new_cells {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Global and detailed routes of the changed nets, whose old wires are destroyed first. Any violation left stops
# the step. Returns the nets whose wires were destroyed.
proc route_changed_nets {net_names round} {
  set block [ord::get_db_block]
  set destroyed {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed $name
    }
  }
  global_route -end_incremental
  set drc_file $::build_dir/eco_$round.drc
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 -output_drc $drc_file -verbose 1
  if {[file exists $drc_file] && [file size $drc_file]} {
    set handle [open $drc_file]
    set violations [regexp -all -line {^violation} [read $handle]]
    close $handle
    error "eco: $violations routing violations left, see $drc_file"
  }
  return $destroyed
}

# endpoints reached from the new cells and from the drivers of the nets that they load
proc changed_path_endpoints {cells} {
  set block [ord::get_db_block]
  set sources {}
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net_name [nets_of $cells] {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set endpoints {}
  foreach source [lsort -unique $sources] {
    foreach pin [get_fanout -from [get_pins $source] -endpoints_only -flat] {
      lappend endpoints [get_full_name $pin]
    }
  }
  lsort -unique $endpoints
}

# endpoints under 0 ps of setup or 5 ps of hold at either corner, the margins of the release's repairs
proc missed_endpoints {{setup_margin 0}} {
  set missed {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend missed [get_full_name [$path pin]]
  }
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 10000 -endpoint_path_count 1] {
    lappend missed [get_full_name [$path pin]]
  }
  lsort -unique $missed
}
