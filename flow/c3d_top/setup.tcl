set design c3d_top
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/c3d_top_func.sdc

source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/c3d_top/tile_clock.tcl

# The reset pins have no input delay in the functional constraints, since they are asynchronous. The constraint
# checks take exactly the reset inputs that the sign-off's crossing list names as such.
set asynchronous_inputs [crossing_resets signoff/c3d_top.toml]

# tile k, by its instance name
proc tile_instance {index} {
  [ord::get_db_block] findInst "g_tile\\\[$index\\\].u_tile"
}

# floorplan
set tile_master c3d_tile
set tile_rows 4
set edge_margin 2.0
set spine_width 52.0
set channel_width 12.0
set keepout_size {45.0 35.0}
set tile_halo 1.0
set stream_layers {M4 M6}
set edge_layer M5
set top_signal_layer M7

# power
set supply_nets {VDD VSS}
set rail_width 0.018
set spine_straps {M5 {0.12 0.072 5.4 0.3} M6 {0.288 0.096 5.4 0.513}}
set tile_straps {M7 {0.544 0.256 10.8 2.0}}
set upper_straps {M8 {1.6 1.0 5.4 4.0} M9 {1.6 1.0 5.4 4.0}}

# placement
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set place_density 0.6
set gather_depth 10.0
set center_size 20.0
set fence_margin 3.0
set scan_chains 5

# clock tree and routing
set corners {slow typical fast}
set hold_margin 5
set tile_output_reserve 60
# a release whose tree is balanced at the tiles may hold their outputs to less (TILE_OUTPUT_RESERVE, ps)
if {[info exists ::env(TILE_OUTPUT_RESERVE)] && $::env(TILE_OUTPUT_RESERVE) ne ""} {
  set tile_output_reserve $::env(TILE_OUTPUT_RESERVE)
}
set tile_input_delay 450
# hold reserve at the tiles' inputs in ps, where a grade asks for one (TILE_INPUT_RESERVE; none when empty)
set tile_input_reserve ""
if {[info exists ::env(TILE_INPUT_RESERVE)]} {
  set tile_input_reserve $::env(TILE_INPUT_RESERVE)
}
# the tiles' own symmetric clock tree, where a release asks for it (TILE_CLOCK_TREE = symmetric),
# or each row's buffer taken from the registers' tree above the row's gather registers (rows)
set tile_clock_tree [expr {[info exists ::env(TILE_CLOCK_TREE)] && $::env(TILE_CLOCK_TREE) in {symmetric rows}}]
set tile_clock_rows [expr {$tile_clock_tree && $::env(TILE_CLOCK_TREE) eq "rows"}]
# the buffer of the tiles' tree below its root, unless a release names another (TILE_CLOCK_BUFFER)
set tile_clock_buffer BUFx16f_ASAP7_75t_R
if {[info exists ::env(TILE_CLOCK_BUFFER)] && $::env(TILE_CLOCK_BUFFER) ne ""} {
  set tile_clock_buffer $::env(TILE_CLOCK_BUFFER)
}
set tile_clock_root_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# the sizes that a row buffer of the rows form may take, all of the root's unless a release names fewer
# (TILE_CLOCK_ROW_SIZES)
set tile_clock_row_sizes $tile_clock_root_sizes
if {[info exists ::env(TILE_CLOCK_ROW_SIZES)] && $::env(TILE_CLOCK_ROW_SIZES) ne ""} {
  set tile_clock_row_sizes $::env(TILE_CLOCK_ROW_SIZES)
}
# Where a release bounds the reset pins' paths to less than a period (C3D_RESET_BOUND_PS), the hold repair for
# shift leaves each reset's path into the other clock's first synchronizer stage alone, as the shift constraints
# do.
set reset_paths_bounded [info exists ::env(C3D_RESET_BOUND_PS)]

# The steps behind the clock tree read every corner, the tile's views included, so that setup and hold are
# repaired at SS and FF together.
proc load_corners {stage sdc} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$stage.odb
  read_constraints $sdc
}

# The SDC is read again behind the tree, so that the port budgets count from the registers' mean clock arrival.
proc read_built_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# arrival of the rising clock edge at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Insertion delay of the top's own clk registers and of each tile's clock pin, at every corner. The tile pins
# are to lead the registers by the tile's own insertion delay.
proc report_clock_arrivals {handle} {
  set registers [lmap pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set pin
  }]
  foreach corner $::corners {
    set times [lmap pin $registers { clock_arrival $pin $corner }]
    set times [lsearch -all -inline -not $times ""]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%-8s clk registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" $corner [llength $times] \
      $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set tile_clocks {}
    foreach cell [get_cells -filter "ref_name == $::tile_master" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq "clk"} {
          lappend tile_clocks $pin
        }
      }
    }
    foreach pin $tile_clocks {
      set arrival [clock_arrival $pin $corner]
      puts $handle [format "%-8s %-22s %6.1f ps, %6.1f ps ahead of the registers" $corner [get_full_name $pin] \
        $arrival [expr {$mean - $arrival}]]
    }
  }
}
set route_adjustment 0.25
# Each threshold voltage has its own implant, so every flavor brings its own fill.
set fill_cells [concat {*}[lmap flavor {L R SL} {
  list FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor DECAPx2_ASAP7_75t_$flavor \
    DECAPx4_ASAP7_75t_$flavor DECAPx6_ASAP7_75t_$flavor DECAPx10_ASAP7_75t_$flavor
}]]
set routing_slack_floor -20.0

# Repairs setup at every corner, then hold with the test controls free, so that the shift paths through the
# chains get their hold cells too. In shift mode the reset synchronizers are bypassed and each reset pin is timed
# against its own clock, from which cfg_rst_n also reaches core registers. For the hold repair the reset pins
# therefore get the shift mode's early input delays, and the functional mode's hold exceptions on them are lifted.
# The controls, delays and exceptions are restored after.
proc repair_both {} {
  set_max_delay $::tile_input_delay -ignore_clock_latency -to [tile_inputs]
  repair_timing -setup -skip_pin_swap
  set resets {rst_n {*u_core_reset_sync*meta_q* *u_core_reset_ring_sync*meta_q*}
    cfg_rst_n {*u_cfg_reset_sync*meta_q* *u_ring_reset_core_sync*meta_q*}}
  if {$::reset_paths_bounded} {
    set resets {rst_n {*u_core_reset_sync*meta_q*} cfg_rst_n {*u_cfg_reset_sync*meta_q*}}
  }
  foreach {port stages} $resets {
    unset_path_exceptions -hold -from [get_ports $port] -to [get_cells -hierarchical $stages]
  }
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports cfg_rst_n]
  set outputs [tile_outputs]
  set_min_delay $::tile_output_reserve -through $outputs
  # Tile input pins. The tile's budgets give each input at least 0 ps outside the tile, counted from the mean
  # clock arrival at the tile's registers. The tile's views time each input's hold against the tile's clock pin
  # with the credit of the tree's common path, which flat timing's budget does not take: at FF an input's time
  # outside the tile came about 35 to 41 ps below its hold slack at the top. A grade may therefore hold the tile
  # inputs with more hold uncertainty at the tiles' clock pins (TILE_INPUT_RESERVE, ps beyond the clock's).
  if {$::tile_input_reserve ne ""} {
    set tile_clocks [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master" *]] {
      expr {[get_property $pin name] eq "clk" ? $pin : [continue]}
    }]
    set_clock_uncertainty -hold [expr {8 + $::tile_input_reserve}] $tile_clocks
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $::hold_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  unset_path_exceptions -hold -through $outputs
  if {$::tile_input_reserve ne ""} {
    unset_clock_uncertainty -hold $tile_clocks
  }
  unset_input_delay -min -clock clk [get_ports rst_n]
  unset_input_delay -min -clock cfg_clk [get_ports cfg_rst_n]
  foreach {port stages} $resets {
    set_false_path -hold -from [get_ports $port] -to [get_cells -hierarchical $stages]
  }
}

# Tile input pins that the top's registers drive. The tile views time each input against the tile's own first
# register, which leaves the core reset's long path to the north row well within its slack but past the tile's
# budget of 550 ps outside, counted from the tile's registers. Repair therefore holds each of these inputs to a
# bound of its own from its launching clock pin, which leaves room for that register's skew. The scan inputs are
# driven from the previous tile and keep to their budget by the length of one hop.
proc tile_inputs {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $::tile_master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && ![string match {clk} [get_property $pin name]] &&
          ![string match {scan_*} [get_property $pin name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Tile output pins. The tile's budgets give each output at least 0 ps outside the tile, counted from the tile's own
# registers, and the top's registers that capture them are clocked up to about 25 ps after those in flat timing.
# Hold repair therefore asks each path from a tile output for a minimum delay beyond the clock's uncertainty, so
# that the path's own delay covers the difference. A clock uncertainty on the capturing registers, used first,
# also padded their scan inputs, which the tile does not drive, and took 390 hold buffers there.
proc tile_outputs {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $::tile_master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Exchange hops R1 to R5, each as the straight distance from its launch pin to its capture pin. The longest hop
# and the worst slack of each are reported.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc report_hop {handle name args} {
  set longest {0 0 ""}
  set worst {1e9 0 ""}
  set paths {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    lappend paths $path
  }
  foreach path $paths {
    set points [get_property $path points]
    lassign [pin_location [get_property [lindex $points 0] pin]] x0 y0
    lassign [pin_location [get_property [lindex $points end] pin]] x1 y1
    set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set slack [get_property $path slack]
    set label "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    if {$length > [lindex $longest 1]} {
      set longest [list $slack $length $label]
    }
    if {$slack < [lindex $worst 0]} {
      set worst [list $slack $length $label]
    }
  }
  puts $handle [format "%-9s %5d paths  longest %6.1f um, slack %6.1f ps: %s" $name [llength $paths] \
    [lindex $longest 1] [lindex $longest 0] [lindex $longest 2]]
  puts $handle [format "%-9s %5s        worst   %6.1f um, slack %6.1f ps: %s" "" "" \
    [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
}
proc report_exchange {file} {
  set gather [get_cells -hierarchical *g_gather*slice_q*]
  set center [get_cells -hierarchical *u_xchg.center_data*]
  set broadcast [get_cells -hierarchical *g_broadcast*vector_q*]
  set handle [open $file w]
  report_hop $handle "R1 -> R2" -through [get_pins -hierarchical *u_tile/xg_data*] -to $gather
  report_hop $handle "R2 -> R3" -from $gather -to $center
  report_hop $handle "R3 -> R4" -from $center -to $broadcast
  report_hop $handle "R4 -> R5" -from $broadcast -to [get_pins -hierarchical *u_tile/xb_data*]
  close $handle
}
