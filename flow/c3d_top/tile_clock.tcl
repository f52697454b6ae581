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

# insertion delay of the tile at one corner: the midpoint of its view's early and late clock tree paths at the
# slew seen at its clock pin
proc tile_insertion_delay {corner slew} {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIBS) *c3d_tile_*.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\) \{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set delays {}
  foreach kind {min max} {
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
    lappend delays $delay
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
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
