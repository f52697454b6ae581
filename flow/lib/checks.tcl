# Inputs that a sign-off configuration lists as the sources of its reset crossings.
proc crossing_resets {config} {
  set inputs {}
  set scheme ""
  foreach line [split [read [set handle [open $config]]] "\n"] {
    if {[string match {\[*} $line]} {
      set scheme [expr {$line eq {[[crossing]]} ? "open" : ""}]
    } elseif {$scheme ne "" && [regexp {^scheme = "(\w+)"} $line -> value]} {
      set scheme $value
    } elseif {$scheme eq "reset" && [regexp {^from = \[(.*)\]} $line -> names]} {
      lappend inputs {*}[regexp -all -inline {[^", ]+} $names]
    }
  }
  close $handle
  lsort -unique $inputs
}

# check_setup must find nothing, but for the listed asynchronous inputs, which have no input delay, and the first
# stages that they reach, which only a maximum delay bounds.
proc check_constraints {{asynchronous {}}} {
  set report [file join $::build_dir check_setup.rpt]
  check_setup -verbose > $report
  set text [read [set handle [open $report]]]
  close $handle
  set reached {}
  foreach input $asynchronous {
    foreach pin [get_fanout -from [get_ports $input] -endpoints_only -flat] {
      lappend reached [get_full_name $pin]
    }
  }
  set faults {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> finding]} {
      set group [switch -regexp -- $finding {
        {^input ports? missing set_input_delay$} { list no_input_delay }
        {^unconstrained endpoints?$} { list unconstrained }
        default { list other }
      }]
      if {$group eq "other"} {
        lappend faults $finding
      }
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      if {$group eq "no_input_delay" && $name in $asynchronous} {
        continue
      }
      if {$group eq "unconstrained" && $name in $reached} {
        continue
      }
      lappend faults "$finding: $name"
    } elseif {$line eq ""} {
      continue
    } elseif {[regexp {^\[(INFO|WARNING) [A-Z]+-\d+\] } $line]} {
      # messages of the timing update that check_setup starts
      puts $line
    } else {
      lappend faults "unread line: $line"
    }
  }
  if {[llength $faults]} {
    error "constraints: [join $faults {; }]"
  }
}

# Every macro is fixed inside the core, on the manufacturing grid, turned so that its pins stay on a side edge, and
# clear of the other macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $boxes] == 0} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
}

# Every supply pin of every instance is on its net, and each supply net reaches all of them through the grid. Before
# the cells stand in their rows only the grid and the macros are traced.
proc check_supplies {nets {legal 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected, such as [lindex $faults 0]"
  }
  set trace {}
  if {!$legal} {
    set trace -floorplanning
  }
  foreach net $nets {
    if {![check_power_grid -net $net {*}$trace]} {
      error "supplies: the grid of $net does not reach every pin"
    }
  }
}
