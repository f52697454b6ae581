set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
# Each functional tile port has the grade's budget outside the tile (550 ps at 1.0 GHz, 450 ps at 1.2 GHz), and the
# test ports keep 550 ps in every grade, as the tile's constraints give them.
set budget 550.0
if {[info exists ::env(C3D_PORT_BUDGET_PS)]} {
  set budget [expr {double($::env(C3D_PORT_BUDGET_PS))}]
}
set test_budget 550.0
set setup_uncertainty 30.0
set hold_uncertainty 8.0

# both levels, linked flat
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design c3d_top

# parasitics, the top's own and one copy of the tile's for each instance
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == c3d_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "flat timing: [llength $tiles] tile instances found, 8 expected"
}
set annotated {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  lappend annotated top
}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  lappend annotated tile
}

# The constraints are the top's, read as behind a built tree, so that every clock propagates into the tiles.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Both levels must be annotated: without a level's parasitics its nets would be timed as ideal wires.
set failures {}
set handle [open $report w]
if {[llength $annotated] == 2} {
  puts $handle "flat timing, $mode mode, $corner corner, with extracted parasitics of both levels"
} else {
  puts $handle "flat timing, $mode mode, $corner corner, parasitics of {$annotated} only: NOT FLAT SIGN-OFF TIMING"
}
foreach level {top tile} {
  if {$level ni $annotated} {
    lappend failures "no parasitics of the $level"
  }
}
close $handle
report_parasitic_annotation >> $report

# setup, hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set handle [open $report a]
puts $handle [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
close $handle
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
if {$::env(FLAT_SETUP) && $setup < 0} {
  lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.1f ps" $hold]
}

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Mean clock arrival at the rising-edge registers inside one tile, the reference of its port budgets. Clock
# gates and memories are left out, as the tile's own constraints leave them out.
proc tile_reference {tile} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string first "$tile/" $name] != 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![number $early] || ![number $late]} {
      continue
    }
    lappend times [expr {($early + $late) / 2}]
  }
  if {[llength $times] == 0} {
    error "flat timing: no clocked register found inside $tile"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Leaf pins inside a tile on the net of one of its ports: the loads of an input, the driver of an output.
proc inside_pins {port tile} {
  set wanted [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set found {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [string first "$tile/" [get_full_name $pin]] == 0 && [get_property $pin direction] eq $wanted} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# latest (max) or earliest (min) arrival at a pin over both edges, or "" where none is timed
proc arrival {pin side} {
  set times [lmap edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    expr {[number $time] ? $time : [continue]}
  }]
  if {[llength $times] == 0} {
    return ""
  }
  tcl::mathfunc::$side {*}$times
}

# port budgets
# Each tile port has its budget outside the tile and at least 0 ps, counted from the mean clock arrival at the tile's
# registers. An input's outside time is its arrival at the first cells behind the pin; an output's is what its
# path leaves after the tile's driver, at the pin's setup slack and, for the least, at its hold slack.
set handle [open $report a]
puts $handle [format "%-22s %-16s %9s %9s %9s" tile port reference outside_max outside_min]
set judged 0
set skipped 0
foreach tile $tiles {
  set reference [tile_reference $tile]
  foreach port [get_pins -of_objects [get_cells $tile]] {
    set name [get_property $port name]
    if {$name eq "clk"} {
      continue
    }
    set worst_max -1e30
    set worst_min 1e30
    foreach pin [inside_pins $port $tile] {
      set late [arrival $pin max]
      set early [arrival $pin min]
      if {[get_property $port direction] eq "input"} {
        if {[number $late]} {
          set worst_max [expr {max($worst_max, $late - $reference)}]
        }
        if {[number $early]} {
          set worst_min [expr {min($worst_min, $early - $reference)}]
        }
      } else {
        set setup_slack [get_property $pin slack_max]
        set hold_slack [get_property $pin slack_min]
        if {[number $late] && [number $setup_slack]} {
          set worst_max [expr {max($worst_max, $period + $reference - $setup_uncertainty - $late - $setup_slack)}]
        }
        if {[number $early] && [number $hold_slack]} {
          set worst_min [expr {min($worst_min, $reference + $hold_uncertainty - $early + $hold_slack)}]
        }
      }
    }
    if {$worst_max == -1e30 && $worst_min == 1e30} {
      incr skipped
      continue
    }
    incr judged
    set limit [expr {[string match {scan_in*} $name] || [string match {scan_out*} $name] ? $test_budget : $budget}]
    set line [format "%-22s %-16s %9.1f %9.1f %9.1f" $tile $name $reference $worst_max $worst_min]
    if {$::env(FLAT_SETUP) && $worst_max > $limit} {
      lappend failures "$tile/$name: [format %.1f $worst_max] ps outside the tile, over $limit ps"
      append line "  OVER"
    }
    if {$worst_min < 0} {
      lappend failures "$tile/$name: [format %.1f $worst_min] ps outside the tile, under 0 ps"
      append line "  UNDER"
    }
    puts $handle $line
  }
}
puts $handle "$judged tile ports judged, $skipped without a timed path in this mode"

if {[llength $failures]} {
  puts $handle "FLAT TIMING FAIL ($mode, $corner): [llength $failures] misses"
  foreach failure $failures {
    puts $handle "  $failure"
  }
  close $handle
  puts "flat timing $mode $corner: FAIL, [llength $failures] misses, see $report"
  exit 1
}
puts $handle "FLAT TIMING PASS ($mode, $corner)"
close $handle
puts "flat timing $mode $corner: pass, see $report"
