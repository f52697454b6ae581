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

# scan chains
source flow/c3d_top/scan.tcl
global_connect

check_constraints $asynchronous_inputs
check_macros
check_supplies $supply_nets 0
save_stage 3_1_global
estimate_parasitics -placement
report_stage 3_1_global
