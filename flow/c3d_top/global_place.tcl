source flow/c3d_top/setup.tcl
load_stage 2_floorplan $sdc_file
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# Fences the cells in a box given in database units.
proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
}

# Box over the tile pins that match the pattern, in database units.
proc pin_span {tile pattern} {
  set boxes [lmap iterm [$tile getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    $iterm getBBox
  }]
  list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}

# The exchange registers are fenced where the plan puts them: R2 in the spine beside its tile's gather pins, R3 at
# the die center, and R4 across the spine beside the broadcast pins of its tile row. Left free, the placer puts
# each slice of R3 beside its R2, and the hop from R3 to the far tile rows doubles.
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($gather_depth * $dbu)}]
set margin [expr {round($fence_margin * $dbu)}]
set west_tile [tile_instance 0]
set east_tile [tile_instance 1]
set spine_west [[$west_tile getBBox] xMax]
set spine_east [[$east_tile getBBox] xMin]
for {set index 0} {$index < 2 * $tile_rows} {incr index} {
  set tile [tile_instance $index]
  lassign [pin_span $tile xg_*] x0 y0 x1 y1
  if {$index % 2 == 0} {
    set box [list $spine_west [expr {$y0 - $margin}] [expr {$spine_west + $depth}] [expr {$y1 + $margin}]]
  } else {
    set box [list [expr {$spine_east - $depth}] [expr {$y0 - $margin}] $spine_east [expr {$y1 + $margin}]]
  }
  fence gather_$index $box [get_cells "u_xchg.g_gather\[$index\].*"]
}
for {set row 0} {$row < $tile_rows} {incr row} {
  set tile [tile_instance [expr {2 * $row}]]
  lassign [pin_span $tile xb_data*] x0 y0 x1 y1
  fence broadcast_$row [list $spine_west [expr {$y0 - $margin}] $spine_east [expr {$y1 + $margin}]] \
    [get_cells "u_xchg.g_broadcast\[$row\].*"]
}
set die [$block getDieArea]
set half [expr {round($center_size * $dbu / 2)}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
fence center [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]] \
  [get_cells {u_xchg.center_data* u_xchg.u_center_gate*}]

# global placement
global_placement -timing_driven -density $place_density

# Stitches flops in order behind a start net, and returns the net of the last one.
proc stitch_chain {flops start} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $start
    set start [[$flop findITerm QN] getNet]
  }
  return $start
}

# Net on a tile's chain pin, made if the pin has none yet.
proc tile_net {tile pin} {
  set iterm [$tile findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$tile getName].$pin"]
  }
  $iterm getNet
}

# Chains 0 to 3 enter at the north edge, run south through a strip of the top's clk flops, then through the
# tiles from tile 0 at the south to the last tile at the north, and leave at the north edge again. Chain 4 holds
# the cfg_clk flops alone, since no chain mixes clocks.
set ring_registers [lmap cell [all_registers -clock cfg_clk -cells] { sta::sta_to_db_inst $cell }]
set core_flops {}
set ring_flops {}
foreach flop [lreverse [scan_flops_by_location]] {
  if {$flop in $ring_registers} {
    lappend ring_flops $flop
  } else {
    lappend core_flops [list [[$flop getBBox] xMin] [llength $core_flops] $flop]
  }
}
set core_flops [lsort -integer -index 0 $core_flops]
set first_tile [tile_instance 0]
set last_tile [tile_instance [expr {2 * $tile_rows - 1}]]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  set strip [lmap item [lsort -integer -index 1 [lrange $core_flops $first $last]] { lindex $item 2 }]
  set head [$first_tile findITerm "scan_in\[$chain\]"]
  set tail [stitch_chain $strip [$head getNet]]
  $head disconnect
  $head connect $tail
  connect_output_port "scan_out\[$chain\]" [tile_net $last_tile "scan_out\[$chain\]"]
}
connect_output_port "scan_out\[$core_chains\]" [stitch_chain $ring_flops [port_net "scan_in\[$core_chains\]"]]
utl::info FLW 20 "scan: [llength $core_flops] clk flops in $core_chains chains ahead of the tiles, [llength $ring_flops] cfg_clk flops in one"

global_connect

check_constraints
check_macros
check_supplies $supply_nets 0
save_stage 3_1_global
estimate_parasitics -placement
report_stage 3_1_global
