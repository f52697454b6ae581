source flow/lib/stage.tcl
read_views slow
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The chip's path to each reset pin gets what the top's own path from that pin to its first synchronizer stages
# leaves of the top's bound at SS: the slack of the worst stage plus the arrival at the pin, which the port driver
# of the top's constraints takes and the chip's own driver replaces. Where the top's bound is less than a period
# (C3D_RESET_BOUND_PS), the chip also gets the rest of the period.
set period 1000
if {[info exists ::env(C3D_PERIOD_PS)]} {
  set period $::env(C3D_PERIOD_PS)
}
set beyond_bound 0
if {[info exists ::env(C3D_RESET_BOUND_PS)]} {
  set beyond_bound [expr {$period - $::env(C3D_RESET_BOUND_PS)}]
}
set budgets {}
set lines {}
foreach port {rst_n cfg_rst_n} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "resets: no bounded path from $port"
  }
  set budget ""
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match {*_sync*meta_q*} $endpoint]} {
      error "resets: $port reaches $endpoint, which is no first synchronizer stage"
    }
    set points [get_property $path points]
    set at_pin [get_property [lindex $points 0] arrival]
    foreach point $points {
      if {[get_full_name [get_property $point pin]] eq $port} {
        set at_pin [get_property $point arrival]
      }
    }
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    set left [expr {$slack + $at_pin + $beyond_bound}]
    lappend lines [format "# %-9s -> %-50s %7.1f ps inside the top, %7.1f ps left" $port $endpoint \
      [expr {$arrival - $at_pin}] $left]
    if {$budget eq "" || $left < $budget} {
      set budget $left
    }
  }
  dict set budgets $port [expr {int(floor($budget))}]
  if {$beyond_bound > 0 && $budget < $period / 2.0} {
    error "resets: $port leaves the chip [format %.1f $budget] ps, under half the period"
  }
}

set handle [open $::env(HANDOFF_OUT) w]
puts $handle "# c3d_top reset pins at chip level, written by flow/handoff/resets.tcl from $::env(HANDOFF_DB) at SS"
puts $handle [join $lines \n]
puts $handle "foreach top \[get_cells -hierarchical -filter \"ref_name == c3d_top\" *\] {"
dict for {port budget} $budgets {
  puts $handle "  set_max_delay $budget -ignore_clock_latency -to \[get_pins \[get_full_name \$top\]/$port\]"
}
puts $handle "}"
close $handle
dict for {port budget} $budgets {
  utl::info FLW 62 "resets: $port has $budget ps outside the top"
}
