# tile clock tree
# The tiles' clock pins get a tree of their own, symmetric about the spine's centre line and the middle channels: a
# root between rows 1 and 2, one buffer between rows 0 and 1 and one between rows 2 and 3, and one buffer on each
# row, which drives the pins of both tiles of that row. Every pin then sees the same cells and lengths of wire, so
# that the eight pins are clocked alike. The clock tree builder treats the root as one more sink, and its cells are
# kept as placed.
proc tile_clock_pins {} {
  set rows {}
  for {set index 0} {$index < 2 * $::tile_rows} {incr index} {
    set iterm [[tile_instance $index] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    dict lappend rows [expr {$index / 2}] [list $iterm $x $y]
  }
  return $rows
}

proc add_tile_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tile_clock_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc build_tile_clock_tree {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set rows [tile_clock_pins]
  set heights {}
  dict for {row pins} $rows {
    lappend heights [expr {([lindex $pins 0 2] + [lindex $pins 1 2]) / 2}]
    foreach pin $pins {
      [lindex $pin 0] disconnect
    }
  }
  lassign $heights row0 row1 row2 row3
  set root [add_tile_clock_buffer tile_clock_root $centre [expr {($row1 + $row2) / 2}] [$block findNet clk]]
  set south [add_tile_clock_buffer tile_clock_south $centre [expr {($row0 + $row1) / 2}] $root]
  set north [add_tile_clock_buffer tile_clock_north $centre [expr {($row2 + $row3) / 2}] $root]
  foreach row {0 1 2 3} parent [list $south $south $north $north] height $heights {
    set net [add_tile_clock_buffer tile_clock_row$row $centre $height $parent]
    foreach pin [dict get $rows $row] {
      [lindex $pin 0] connect $net
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match tile_clock_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
  }
}

# one of the clock tree paths of the tile's view at one corner (min: its earliest register, max: its latest), at
# the slew seen at its clock pin
proc tile_clock_tree_path {corner kind slew} {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIBS) *c3d_tile_*.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\) \{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\\{\\s*values\\(\"(\[^\"\]*)\"\\)"
  if {![regexp $pattern $text -> template values]} {
    error "tile clock: $view has no ${kind}_clock_tree_path"
  }
  set index [dict get $templates $template]
  set values [split $values ,]
  set delay [lindex $values end]
  for {set step 1} {$step < [llength $index]} {incr step} {
    if {$slew <= [lindex $index $step] || $step == [llength $index] - 1} {
      set low [lindex $index [expr {$step - 1}]]
      set share [expr {double($slew - $low) / ([lindex $index $step] - $low)}]
      set delay [expr {[lindex $values [expr {$step - 1}]] + $share * ([lindex $values $step] - [lindex $values [expr {$step - 1}]])}]
      break
    }
  }
  return $delay
}

# insertion delay of the tile at one corner: the midpoint of its view's early and late clock tree paths at the
# slew seen at its clock pin
proc tile_insertion_delay {corner slew} {
  expr {([tile_clock_tree_path $corner min $slew] + [tile_clock_tree_path $corner max $slew]) / 2}
}

# how far the tile pins lag the time at which they lead the registers by the tile's insertion delay, at SS
proc tile_clock_error {} {
  estimate_parasitics -placement
  set registers [lmap pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set pin
  }]
  set times [lsearch -all -inline -not [lmap pin $registers { clock_arrival $pin slow }] ""]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set pin [get_pins g_tile\[0\].u_tile/clk]
  set slew [get_property $pin slew_max]
  set arrival [clock_arrival $pin slow]
  expr {$arrival - ($mean - [tile_insertion_delay slow $slew])}
}

# The tree builder drives the root of the tiles' tree as if its own delays were all, and leaves out the tiles'
# insertion delay behind it. The root is therefore moved to the net of the registers' tree, at or above its own and
# of the same polarity, and given the size, whose lead over the registers comes nearest that insertion delay.
proc set_tile_clock_lead {} {
  set block [ord::get_db_block]
  set root [$block findInst tile_clock_root]
  $root setDoNotTouch 0
  set input [$root findITerm A]
  set nets {}
  set net [$input getNet]
  set inverted 0
  while {$net ne "NULL"} {
    if {!$inverted} {
      lappend nets $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best {}
  foreach net $nets {
    foreach size $::tile_clock_root_sizes {
      $input disconnect
      $input connect $net
      $root swapMaster [[ord::get_db] findMaster $size]
      set error [tile_clock_error]
      utl::info FLW 70 [format "tile clock: root on %s as %s, pins %.1f ps late" [$net getName] $size $error]
      if {$best eq "" || abs($error) < abs([lindex $best 2])} {
        set best [list $net $size $error]
      }
    }
  }
  lassign $best net size error
  $input disconnect
  $input connect $net
  $root swapMaster [[ord::get_db] findMaster $size]
  $root setDoNotTouch 1
  utl::info FLW 71 [format "tile clock: root on %s as %s, pins %.1f ps late at SS" [$net getName] $size [tile_clock_error]]
}

# Where a release asks for it (TILE_CLOCK_TREE = rows), each row's buffer is then taken from the registers' tree,
# from the deepest net above the clock gates of that row's gather registers whose arrival still lets a size of the
# row buffer bring the row's tile pins to the tile's insertion delay ahead of the registers. The tile outputs and the
# gather registers that capture them then share the registers' tree down to that net, which the timer credits as
# common path. The root and the south and north buffers of the symmetric tree are removed.

# the clock nets above a register's clock pin, from the pin up, through buffers and clock gates, each with the
# number of inversions between it and the pin; the nets behind a clock gate are left out
proc clock_nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  set inverted 0
  set gated 0
  while {$net ne "NULL"} {
    if {$gated} {
      lappend nets [list $net $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  return $nets
}

# how far some tile pins lag, on their mean, the time at which they lead the registers by the tile's insertion
# delay, at SS
proc tile_pins_error {pins} {
  estimate_parasitics -placement
  set registers [lmap pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set pin
  }]
  set times [lsearch -all -inline -not [lmap pin $registers { clock_arrival $pin slow }] ""]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set errors {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    lappend errors [expr {[clock_arrival $pin slow] - ($mean - [tile_insertion_delay slow $slew])}]
  }
  expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}
}

# the tile pins of one row
proc tile_row_pins {row} {
  lmap index [list [expr {2 * $row}] [expr {2 * $row + 1}]] { get_pins "g_tile\[$index\].u_tile/clk" }
}

# The nets common to the clocks of both gather registers of a row, deepest first, of the clock's own polarity. Each
# size of the row buffer is tried on them in turn; the first net on which a size brings the pins within the
# tolerance takes the size that comes nearest, and where none does, the nearest pair of all is taken.
proc fit_tile_clock_row {row tolerance} {
  set block [ord::get_db_block]
  set buffer [$block findInst tile_clock_row$row]
  set input [$buffer findITerm A]
  set pins [tile_row_pins $row]
  set common ""
  foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    set gate [$block findInst "u_xchg.g_gather\\\[$index\\\].u_gather_gate.u_icg"]
    if {$gate eq "NULL"} {
      error "tile clock: no gather clock gate for tile $index"
    }
    set nets [lmap item [clock_nets_above [$gate findITerm GCLK]] {
      expr {[lindex $item 1] ? [continue] : [[lindex $item 0] getName]}
    }]
    if {$common eq ""} {
      set common $nets
    } else {
      set common [lmap name $common { expr {$name in $nets ? $name : [continue]} }]
    }
  }
  set best {}
  set chosen {}
  foreach name $common {
    foreach size $::tile_clock_row_sizes {
      $input disconnect
      $input connect [$block findNet $name]
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set error [tile_pins_error $pins]
      utl::info FLW 72 [format "tile clock: row %d on %s as %s, pins %.1f ps late" $row $name $size $error]
      if {$best eq "" || abs($error) < abs([lindex $best 2])} {
        set best [list $name $size $error]
      }
      if {abs($error) <= $tolerance && ($chosen eq "" || abs($error) < abs([lindex $chosen 2]))} {
        set chosen [list $name $size $error]
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }
  lassign $chosen name size error
  $input disconnect
  $input connect [$block findNet $name]
  $buffer swapMaster [[ord::get_db] findMaster $size]
  return [list $name $size]
}

proc set_tile_clock_rows {} {
  set block [ord::get_db_block]
  set tolerance 2.0
  foreach inst [$block getInsts] {
    if {[string match tile_clock_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      unset_dont_touch [get_cells [$inst getName]]
      unset_dont_touch [get_nets [$net getName]]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
    }
  }
  # the row buffers first take the root's net, and the root and the south and north buffers go
  set clock [[[$block findInst tile_clock_root] findITerm A] getNet]
  foreach row {0 1 2 3} {
    set input [[$block findInst tile_clock_row$row] findITerm A]
    $input disconnect
    $input connect $clock
  }
  foreach name {tile_clock_south tile_clock_north tile_clock_root} {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  # Each row's buffer loads the registers' tree that the others read, so the rows are fitted again until a pass
  # leaves every row within the tolerance, three passes at most.
  for {set pass 1} {$pass <= 3} {incr pass} {
    foreach row {0 1 2 3} {
      lassign [fit_tile_clock_row $row $tolerance] name size
      utl::info FLW 73 [format "tile clock: pass %d, row %d on %s as %s" $pass $row $name $size]
    }
    set settled 1
    foreach row {0 1 2 3} {
      set error [tile_pins_error [tile_row_pins $row]]
      utl::info FLW 74 [format "tile clock: after pass %d, row %d pins %.1f ps late at SS" $pass $row $error]
      if {abs($error) > $tolerance} {
        set settled 0
      }
    }
    if {$settled} {
      break
    }
  }
  foreach row {0 1 2 3} {
    set buffer [$block findInst tile_clock_row$row]
    set_dont_touch [get_cells tile_clock_row$row]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
}
