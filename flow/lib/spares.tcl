proc read_spare_mix {path} {
  set mix {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend mix $line
    }
  }
  close $handle
  return $mix
}

# Places every island's cells around its point, tied low by its tie cell. Only the new cells move in the
# legalization, and they stay FIXED after it. Returns the new cells and the tie nets.
proc add_spare_islands {islands mix} {
  set block [ord::get_db_block]
  set cells {}
  set tie_nets {}
  foreach island $islands {
    lassign $island island_name x y
    set island_cells {}
    set tie_name spare_${island_name}_tie
    foreach entry $mix {
      lassign $entry kind master_name count
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      for {set number 1} {$number <= $count} {incr number} {
        set name [expr {$kind eq "tie" ? $tie_name : "spare_${island_name}_${kind}_$number"}]
        if {[$block findInst $name] ne "NULL"} {
          error "spares: the database already holds $name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        lappend island_cells $inst
      }
    }
    set tie [$block findInst $tie_name]
    if {$tie eq "NULL"} {
      error "spares: the mix has no tie cell"
    }
    set net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm L] connect $net
    foreach inst $island_cells {
      if {$inst eq $tie} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $net
        }
      }
    }
    lappend tie_nets [$net getName]
    lappend cells {*}[lmap inst $island_cells {$inst getName}]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  return [list $cells $tie_nets]
}

# Detailed route of the tie nets alone, between the layers given; any violation left stops the stage.
proc route_tie_nets {bottom top drc_file} {
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 -output_drc $drc_file \
    -verbose 1
  if {[file exists $drc_file] && [file size $drc_file]} {
    set handle [open $drc_file]
    set violations [regexp -all -line {^violation} [read $handle]]
    close $handle
    error "spares: $violations routing violations left, see $drc_file"
  }
}

proc spare_fill_and_check {fill_cells supply_nets} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_macros
  check_supplies $supply_nets
}
