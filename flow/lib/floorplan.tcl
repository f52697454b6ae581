proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Area of the cells and macros in square microns, with each flop counted as the scan twin that replaces it.
proc design_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# memory instances whose name matches the pattern, in name order; exactly two are expected of each kind
proc find_memories {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "floorplan: [llength $found] instances of $master_name match $pattern, 2 expected"
  }
  return [lsort -dictionary $found]
}

proc memory_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Places a memory with its lower left corner at x, y from the core's corner, moved down and left onto the macro
# grid, and fixes it. The grid keeps the macro's pins on the routing tracks and its edges on the rows.
proc place_memory {name x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[microns [$core xMin]] + [snap_down $x $::macro_step_x]}]
  set y [expr {[microns [$core yMin]] + [snap_down $y $::macro_step_y]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Port bits in the order of the file, each bus from bit 0 up.
proc ordered_pins {order_file} {
  set block [ord::get_db_block]
  set handle [open $order_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set pins {}
  foreach name $names {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[$block findBTerm $name] ne "NULL"} {
      lappend pins $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[([0-9]+)\]$} $bterm_name -> bit]} {
        lappend bits [list $bit $bterm_name]
      }
    }
    if {[llength $bits] == 0} {
      error "pins: $name of $order_file is no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $pins} {
      error "pins: port [$bterm getName] is missing from $order_file"
    }
  }
  return $pins
}

# Spans along an edge (west, east, south or north) that the supply straps of a layer cover within 2 um of that
# edge, widened by the layer's spacing, in database units.
proc edge_strap_spans {edge layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set spacing [[[ord::get_db_tech] findLayer $layer_name] getSpacing]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        set near [dict get [dict create \
          west [expr {[$sbox xMin] <= [$die xMin] + $reach}] \
          east [expr {[$sbox xMax] >= [$die xMax] - $reach}] \
          south [expr {[$sbox yMin] <= [$die yMin] + $reach}] \
          north [expr {[$sbox yMax] >= [$die yMax] - $reach}]] $edge]
        if {!$near} {
          continue
        }
        if {$edge in {west east}} {
          lappend spans [list [expr {[$sbox yMin] - $spacing}] [expr {[$sbox yMax] + $spacing}]]
        } else {
          lappend spans [list [expr {[$sbox xMin] - $spacing}] [expr {[$sbox xMax] + $spacing}]]
        }
      }
    }
  }
  return $spans
}

# the first track of the layer at or past a place along an edge, in database units
proc on_track {edge layer_name place} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  expr {$origin + int(ceil(double($place - $origin) / $step)) * $step}
}

# Places the ports on one edge in the order of the file, from the band's start (um from the lower or left corner)
# upward or rightward at a fixed pitch. Slots alternate between the two layers; a slot on the second layer that
# meets a supply strap takes the first. Writes each pin's layer and place along the edge to the pin file.
proc place_edge_pins {order_file edge start pitch layers pin_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $layers first_layer second_layer
  set blocked [edge_strap_spans $edge $second_layer]
  set half_width [expr {[[[ord::get_db_tech] findLayer $second_layer] getWidth] / 2}]
  set handle [open $pin_file w]
  puts $handle "port,edge,layer,place_um"
  set slot 0
  foreach pin [ordered_pins $order_file] {
    set place [expr {round(($start + $slot * $pitch) * $dbu)}]
    set layer [expr {$slot % 2 ? $second_layer : $first_layer}]
    if {$layer eq $second_layer} {
      set track [on_track $edge $layer $place]
      foreach span $blocked {
        if {$track + $half_width > [lindex $span 0] && $track - $half_width < [lindex $span 1]} {
          set layer $first_layer
        }
      }
    }
    set place [on_track $edge $layer $place]
    set location [dict get [dict create \
      west [list [microns [$die xMin]] [microns $place]] \
      east [list [microns [$die xMax]] [microns $place]] \
      south [list [microns $place] [microns [$die yMin]]] \
      north [list [microns $place] [microns [$die yMax]]]] $edge]
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    puts $handle "$pin,$edge,$layer,[format %.3f [microns $place]]"
    incr slot
  }
  close $handle
}
