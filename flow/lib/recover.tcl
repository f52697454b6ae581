# threshold voltage recovery
# An SLVT logic cell or flop whose pins keep the margin of setup slack after the swap takes the LVT cell of the same
# footprint, whose pins and shapes are the same, so that no wire changes, and then LVT cells take RVT the same way.
# Cells that drive a clock net keep their cells, since they set the tree's balance. The swaps are written out and
# applied to the routed database in a session without extraction, which would drop the router's patches.
proc recover_pin_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

proc recover_threshold_voltage {margin swaps_file} {
  set block [ord::get_db_block]
  set start_setup [sta::worst_slack -max]
  set start_hold [sta::worst_slack -min]
  set swaps [open $swaps_file w]
  foreach {from to} {SL L L R} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_$from $master] || [$inst isDoNotTouch] || [recover_drives_clock $inst]} {
        continue
      }
      set slack [recover_pin_slack $inst]
      if {$slack >= $margin} {
        lappend candidates [list $slack $inst $master]
      }
    }

    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate slack inst master
      set target [regsub "_$from\$" $master _$to]
      replace_cell [$inst getName] $target
      if {[recover_pin_slack $inst] < $margin} {
        replace_cell [$inst getName] $master
      } else {
        puts $swaps "[$inst getName] $target"
        incr swapped
      }
    }
    utl::info FLW 40 "recover: $swapped of [llength $candidates] $from cells with $margin ps of slack to $to"
  }
  close $swaps
  utl::info FLW 42 "recover: setup [format %.1f $start_setup] to [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f $start_hold] to [format %.1f [sta::worst_slack -min]] ps"
}

proc apply_swaps {swaps_file} {
  set swaps [open $swaps_file]
  set count 0
  while {[gets $swaps line] >= 0} {
    lassign $line name target
    replace_cell $name $target
    incr count
  }
  close $swaps
  utl::info FLW 41 "recover: $count cells swapped"
}
