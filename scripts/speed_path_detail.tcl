set run [file normalize $::env(DETAIL_RUN)]
set mode $::env(DETAIL_MODE)
set corner $::env(DETAIL_CORNER)
set endpoints $::env(DETAIL_ENDPOINTS)
set check setup
if {[info exists ::env(DETAIL_CHECK)]} {
  set check $::env(DETAIL_CHECK)
}
set side [dict get {setup max hold min} $check]
set from {}
if {[info exists ::env(DETAIL_FROM)] && $::env(DETAIL_FROM) ne ""} {
  set from $::env(DETAIL_FROM)
}
set timing_dir $run/timing/$mode/$corner

# the run's own inputs, as its timing script names them
set handle [open $timing_dir/sta.tcl]
set lines [split [read $handle] \n]
close $handle
namespace eval ::run {}
foreach line $lines {
  if {[regexp {^set ::so::(here|odb|libs|spef|sdc|vars|root|helper) } $line]} {
    namespace eval ::run [string map {::so:: ::run::} $line]
  }
}
foreach name {here odb libs spef sdc vars root helper} {
  if {![info exists ::run::$name]} {
    error "$timing_dir/sta.tcl: no setting of ::so::$name"
  }
}

# A run that was moved keeps its old paths in its timing script. They are taken to the run folder given here, and
# DETAIL_PATH_MAP ("old new ...") moves the rest, such as a checkout that is gone.
set path_map [list [file dirname [file dirname [file dirname $::run::here]]] $run]
if {[info exists ::env(DETAIL_PATH_MAP)]} {
  lappend path_map {*}$::env(DETAIL_PATH_MAP)
}
proc moved {path} {
  foreach {old new} $::path_map {
    if {$path eq $old || [string first $old/ $path] == 0} {
      set path $new[string range $path [string length $old] end]
    }
  }
  return $path
}
set ::run::odb [moved $::run::odb]
set ::run::spef [moved $::run::spef]
set ::run::root [moved $::run::root]
set ::run::libs [lmap lib $::run::libs { moved $lib }]
set ::run::sdc [lmap file $::run::sdc { moved $file }]
foreach path [concat $::run::odb $::run::spef $::run::helper $::run::libs $::run::sdc] {
  if {![file exists $path]} {
    error "missing input of the run: $path"
  }
}
puts "run $run, $mode $corner, $check"
puts "constraints $::run::sdc"
puts "variables $::run::vars"

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::run::spef] 1]
  read_spef $::run::spef
  sta::set_path_divider /
}

# design and parasitics
suppress_message STA 1212
foreach lib $::run::libs {
  read_liberty $lib
}
read_db $::run::odb
read_parasitics

# constraints, read behind the built tree and in the run's variables only
source $::run::helper
set ::clock_tree_built 1
foreach name [concat [array names ::env C3D_*] [array names ::env SIGNOFF_*]] {
  unset ::env($name)
}
foreach {name value} $::run::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::run::root
foreach file $::run::sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The arrivals asked for by the constraints leave each net's reduced model behind, so the parasitics are read again.
read_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm

# the run's own slacks of these endpoints
set recorded {}
set handle [open $timing_dir/sta.tsv]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [lindex $fields 5] in $endpoints} {
    dict set recorded [lindex $fields 5] [list [expr {[lindex $fields 4] * 1e3}] [lindex $fields 6]]
  }
}
close $handle

proc endpoint_pin {name} {
  if {[string first / $name] < 0} {
    set found [get_ports -quiet $name]
  } else {
    set found [get_pins -quiet $name]
  }
  if {[llength $found] != 1} {
    error "endpoint $name: [llength $found] pins found"
  }
  return $found
}

# Rows of a path report as {delay time description}, times in ps.
proc report_rows {text} {
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S.*)$} $line -> delay time description]} {
      lappend rows [list [expr {$delay * 1e3}] [expr {$time * 1e3}] [string trim $description]]
    } elseif {[regexp {^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$} $line -> time description]} {
      lappend rows [list {} [expr {$time * 1e3}] $description]
    }
  }
  return $rows
}

proc row_index {rows description {from 0}} {
  for {set index $from} {$index < [llength $rows]} {incr index} {
    if {[lindex $rows $index 2] eq $description} {
      return $index
    }
  }
  return -1
}

proc ps {value} {
  format %.1f $value
}

set adjustments {
  "clock uncertainty" uncertainty
  "clock reconvergence pessimism" CRPR
  "library setup time" setup
  "library hold time" hold
  "clock gating setup time" "gate setup"
  "clock gating hold time" "gate hold"
  "output external delay" "output delay"
}

set disagreements 0
foreach name $endpoints {
  set pin [endpoint_pin $name]

  # worst path of the endpoint over its path groups, or from the one start named
  set selection [list -to $pin -path_delay $side]
  if {$from ne ""} {
    lappend selection -through [endpoint_pin $from]
  }
  set worst ""
  foreach end [sta::find_timing_paths {*}$selection -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "endpoint $name: no constrained $check path"
  }
  # Every later search frees the path ends, so the path is read out first.
  set slack [expr {[$worst slack] * 1e12}]
  set data_arrival [expr {[$worst data_arrival_time] * 1e12}]
  set data_required [expr {[$worst data_required_time] * 1e12}]
  set path {}
  foreach point [get_property $worst points] {
    set point_pin [get_property $point pin]
    lappend path [list [get_full_name $point_pin] [$point_pin is_driver] [$point_pin is_top_level_port] \
      [get_property [$point_pin instance] ref_name] [expr {[get_property $point arrival] * 1e3}]]
  }
  set start [lindex $path 0 0]

  puts ""
  puts "=== $name"
  report_checks {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 4

  # the same path at full precision, for the clock side of the split
  with_output_to_variable text \
    [list report_checks {*}$selection -format full_clock_expanded -digits 6 -group_path_count 1]
  set rows [report_rows $text]
  set arrival_at [row_index $rows "data arrival time"]
  set required_at [row_index $rows "data required time" $arrival_at]
  set start_at -1
  for {set index 0} {$index < $arrival_at} {incr index} {
    if {[regexp {^(\S+) \(} [lindex $rows $index 2] -> row_pin] && $row_pin eq $start} {
      set start_at $index
    }
  }
  if {$arrival_at < 0 || $required_at < 0 || $start_at < 1} {
    error "endpoint $name: cannot read the path report:\n$text"
  }

  # launch side: clock edge, clock latency, external input delay, then the start's own arc. A path under a delay
  # bound that ignores the clock latency starts at its input delay, with no clock edge.
  set launch_edge 0.0
  if {[string match "clock * edge)" [lindex $rows 0 2]]} {
    set launch_edge [lindex $rows 0 1]
  }
  set before [expr {$start_at - 1}]
  set input_delay 0.0
  if {[lindex $rows $before 2] eq "input external delay"} {
    set input_delay [lindex $rows $before 0]
    incr before -1
  }
  set launch_latency 0.0
  if {$before >= 0} {
    set launch_latency [expr {[lindex $rows $before 1] - $launch_edge}]
  }
  # The report counts an input port's drive at the port, the path at the port's first load.
  set start_arrival [lindex $rows $start_at 1]
  set start_delay [expr {$start_arrival - $launch_edge - $launch_latency - $input_delay}]
  if {[lindex $path 0 2]} {
    set start_kind "port drive"
  } elseif {abs($start_arrival - [lindex $path 0 4]) > 0.01} {
    error "endpoint $name: the report and the path disagree at $start"
  } elseif {[string match *u_macro/* $start]} {
    set start_kind "macro access"
  } else {
    set start_kind "clock to Q"
  }

  # data path: an arc into an output pin is a cell, into an input pin a wire
  set cells 0.0
  set wires 0.0
  set stages 0
  set table {}
  set previous $start_arrival
  set wire 0.0
  foreach point [lrange $path 1 end] {
    lassign $point point_name driver - cell arrival
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {$driver} {
      set cells [expr {$cells + $delay}]
      incr stages
      lappend table [list $point_name $cell $wire $delay $arrival]
      set wire 0.0
    } else {
      set wires [expr {$wires + $delay}]
      set wire [expr {$wire + $delay}]
    }
  }
  if {abs($launch_edge + $launch_latency + $input_delay + $start_delay + $cells + $wires - $data_arrival) > 0.01} {
    error "endpoint $name: the arrival does not add up"
  }

  # capture side: edge and clock latency, then the adjustments that the report names
  lassign [lindex $rows [expr {$arrival_at + 1}]] - capture_edge capture_reference
  set first_adjustment $required_at
  foreach label [dict keys $adjustments] {
    set at [row_index $rows $label $arrival_at]
    if {$at >= 0 && $at < $first_adjustment} {
      set first_adjustment $at
    }
  }
  set capture_latency [expr {[lindex $rows [expr {$first_adjustment - 1}] 1] - $capture_edge}]
  set terms {}
  set required [expr {$capture_edge + $capture_latency}]
  for {set index $first_adjustment} {$index < $required_at} {incr index} {
    lassign [lindex $rows $index] delay - label
    if {![dict exists $adjustments $label]} {
      error "endpoint $name: unknown row '$label' in the required time"
    }
    lappend terms "[dict get $adjustments $label] [format %+.1f $delay]"
    set required [expr {$required + $delay}]
  }
  if {abs($required - $data_required) > 0.01} {
    error "endpoint $name: the required time does not add up"
  }

  puts "stages from $start ($start_kind [ps $start_delay] ps):"
  puts [format "  %-60s %-26s %8s %8s %8s" pin cell wire cell arrival]
  foreach stage $table {
    lassign $stage stage_pin stage_cell wire delay arrival
    puts [format "  %-60s %-26s %8.1f %8.1f %8.1f" $stage_pin $stage_cell $wire $delay $arrival]
  }
  puts [format "  %-60s %-26s %8.1f" $name "" $wire]

  if {![dict exists $recorded $name]} {
    set verdict "not in sta.tsv"
    incr disagreements
  } else {
    lassign [dict get $recorded $name] sheet sheet_start
    if {$from ne "" && $sheet_start ne $start} {
      set verdict "sta.tsv holds the path from $sheet_start, [ps $sheet]"
    } elseif {abs($sheet - $slack) <= 1.0} {
      set verdict "agrees with sta.tsv [ps $sheet] ([format %.3f [expr {abs($sheet - $slack)}]] ps apart)"
      if {$sheet_start ne $start} {
        append verdict " (whose start is $sheet_start)"
      }
    } else {
      set verdict "DISAGREES with sta.tsv [ps $sheet] ([format %.3f [expr {abs($sheet - $slack)}]] ps apart)"
      incr disagreements
    }
  }
  puts "split $name: slack [ps $slack] ps, $verdict | arrival [ps $data_arrival] = edge [ps $launch_edge]\
    + launch clock [ps $launch_latency] + input delay [ps $input_delay] + $start_kind [ps $start_delay]\
    + cells [ps $cells] ($stages stages) + wires [ps $wires] | required [ps $required] =\
    $capture_reference [ps $capture_edge] + capture clock [ps $capture_latency] [join $terms { }] | from $start"
}

if {$disagreements} {
  puts "$disagreements endpoints disagree with the run's sta.tsv or are missing from it"
  exit 1
}
