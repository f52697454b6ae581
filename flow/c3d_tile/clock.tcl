source flow/c3d_tile/setup.tcl
load_corners 3_place $sdc_file
set_routing_layers -signal M2-M6 -clock M4-M6

# clock wires
# The tree is routed on M4 to M6, so its wires are estimated at M5's values rather than the kit's mean.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# memories off the tree
# The tree builder would balance the memories on a macro tree of their own, far from the registers. Their clock
# pins leave the clock net now and join the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend memory_clock_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}
dict for {name pins} $memory_clock_pins {
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}

# tree
# Buffers only, so that every register keeps the rising edge. The skew bound keeps the port registers near the
# mean arrival, and the slew aim keeps the clock pins within the typical limit with room for the routed wires. A
# release built for power groups more sinks under each leaf buffer (TREE_SINK_CLUSTER: sinks and span in um), which
# takes fewer buffers for a few picoseconds more skew.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_options {}
if {$::env(TREE_SINK_CLUSTER) ne ""} {
  lassign $::env(TREE_SINK_CLUSTER) sinks span
  set cluster_options [list -sink_clustering_size $sinks -sink_clustering_max_diameter $span]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 20 -max_slew 50 {*}$cluster_options

# memories on the tree
# Each memory gets a buffer of its own beside its clock pins, fed from the input of the nearest leaf buffer of the
# ungated tree, so that it switches with the registers around it.
proc ungated_leaf_buffers {clock_net} {
  set leaves {}
  set pending [list $clock_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUFx* [$master getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set registers 0
      foreach sink [$output getITerms] {
        if {[[[$sink getInst] getMaster] findMTerm SI] ne "NULL"} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst
      }
      lappend pending $output
    }
  }
  return $leaves
}

set leaves [ungated_leaf_buffers $clock_net]
dict for {name pins} $memory_clock_pins {
  set memory [$block findInst $name]
  set pin_box [[$memory findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$nearest getMaster] getName]] "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$memory findITerm $pin] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 20 "clock: $name on a buffer beside its pins, fed as [$nearest getName] at [format %.1f [microns $best]] um"
}
global_connect
detailed_placement

# constraints behind the tree
# The port budgets count from the registers' mean arrival once the tree stands, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
utl::info FLW 21 "clock: mean insertion delay [format %.1f [mean_clock_arrival clk slow]] ps slow, [format %.1f [mean_clock_arrival clk fast]] ps fast"

# repair at both corners
repair_design
repair_timing -setup
# Hold keeps 5 ps in hand, since flat timing across both levels can read hold inside a block a few picoseconds
# worse than the block alone.
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints
check_macros
check_supplies {VDD VSS}
save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 >> $build_dir/4_cts.rpt
