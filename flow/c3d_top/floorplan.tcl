source flow/c3d_top/setup.tcl
load_netlist $build_dir/1_synth/synth.v $design $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# tiles
set tiles {}
for {set index 0} {$index < 2 * $tile_rows} {incr index} {
  set inst [tile_instance $index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_master} {
    error "floorplan: tile $index is missing"
  }
  dict set tiles $index $inst
}

# tile outline and pin edge, from its view
set master [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$master getWidth]]
set tile_height [microns [$master getHeight]]
set pin_edges {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMax] == [$master getWidth]} {
    lappend pin_edges east
  } elseif {[$box xMin] == 0} {
    lappend pin_edges west
  } else {
    lappend pin_edges other
  }
}
set pin_edges [lsort -unique $pin_edges]
if {[llength $pin_edges] != 1 || $pin_edges eq "other"} {
  error "floorplan: the pins of $tile_master lie on the edges {$pin_edges}, one side edge expected"
}
set pin_edge [lindex $pin_edges 0]

# Sizes are worked out in database units. The core starts on the site grid, and the tile rows stand on a step
# that both M4 and M6 tracks share, so that the tile pins lie on the top's tracks.
proc step_up {value step} {
  expr {(($value + $step - 1) / $step) * $step}
}
proc step_down {value step} {
  expr {($value / $step) * $step}
}
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
set track_step $m4_pitch
while {$track_step % $m6_pitch} {
  incr track_step $m4_pitch
}
set core_x [step_up [dbu $edge_margin] [$site getWidth]]
set core_y [step_up [dbu $edge_margin] [$site getHeight]]
set row_origin [step_up $core_y $track_step]
set row_pitch [step_down [expr {[$master getHeight] + [dbu $channel_width]}] $track_step]
set core_width [step_up [expr {2 * [$master getWidth] + [dbu $spine_width]}] [$site getWidth]]
set core_top [step_up [expr {$row_origin + ($tile_rows - 1) * $row_pitch + [$master getHeight]}] [$site getHeight]]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_top + $core_y}]

# die
initialize_floorplan -site $::env(SITE) \
  -die_area [lmap value [list 0 0 $die_width $die_height] { microns $value }] \
  -core_area [lmap value [list $core_x $core_y [expr {$core_x + $core_width}] $core_top] { microns $value }]
source $::env(TRACKS_TCL)
utl::info FLW 10 [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  [microns $die_width] [microns $die_height] $tile_width $tile_height \
  [microns [expr {$core_width - 2 * [$master getWidth]}]] [microns [expr {$row_pitch - [$master getHeight]}]]]

# Tile k stands in row k / 2 from the south, in the west column for even k. Each tile is turned so that its pin
# edge faces the spine, which mirrors the east column about the vertical axis.
dict for {index inst} $tiles {
  set y [expr {$row_origin + ($index / 2) * $row_pitch}]
  if {$index % 2 == 0} {
    set x $core_x
    set orient [expr {$pin_edge eq "east" ? "R0" : "MY"}]
  } else {
    set x [expr {$core_x + $core_width - [$master getWidth]}]
    set orient [expr {$pin_edge eq "east" ? "MY" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PLL keep-out on the south edge: no cells, and no metal below M8
lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {($die_width - [dbu $keepout_width]) / 2}] 0 [expr {($die_width + [dbu $keepout_width]) / 2}] [dbu $keepout_height]]
create_blockage -region [lmap value $keepout { microns $value }]
set lowest_free_level [[$tech findLayer M8] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_free_level} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# rows and taps
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo

# The rows are cut at the keep-out too, so that no tap or end cap lands in it.
lassign $keepout keepout_west keepout_south keepout_east keepout_north
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_north || [$box xMax] <= $keepout_west || [$box xMin] >= $keepout_east} {
    continue
  }
  set row_site [$row getSite]
  set width [$row_site getWidth]
  set west_sites [expr {($keepout_west - [$box xMin]) / $width}]
  set east_start [expr {[$box xMin] + [step_up [expr {$keepout_east - [$box xMin]}] $width]}]
  set east_sites [expr {([$box xMax] - $east_start) / $width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block "[$row getName]_west" $row_site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $west_sites $width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block "[$row getName]_east" $row_site $east_start [$box yMin] [$row getOrient] HORIZONTAL $east_sites $width
  }
  odb::dbRow_destroy $row
}
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# power grid
source flow/c3d_top/pdn.tcl

# pins
# Every port keeps its place of release 1.0, so that the chip's routes to the top stay where they are. The file
# gives each pin's edge, layer, centre along the edge and size, and each shape is drawn as given.
set pin_places_file flow/c3d_top/pin_places.csv
if {[info exists ::env(PIN_PLACES)]} {
  set pin_places_file $::env(PIN_PLACES)
}
set pin_places {}
set handle [open $pin_places_file]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] name edge layer place width height
  dict set pin_places $name [list $edge $layer $place $width $height]
}
close $handle
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pin_places $name]} {
    error "floorplan: port $name has no place in $pin_places_file"
  }
  lassign [dict get $pin_places $name] edge layer place width height
  if {[llength [$bterm getBPins]]} {
    error "floorplan: port $name is placed already"
  }
  set centre [expr {round($place * $dbu)}]
  set half [expr {round(($edge in {west east} ? $height : $width) * $dbu / 2)}]
  set depth [expr {round(($edge in {west east} ? $width : $height) * $dbu)}]
  set box [dict get [dict create \
    west [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $depth}] [expr {$centre + $half}]] \
    east [list [expr {[$die xMax] - $depth}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] \
    south [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $depth}]] \
    north [list [expr {$centre - $half}] [expr {[$die yMax] - $depth}] [expr {$centre + $half}] [$die yMax]]] $edge]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
  $pin setPlacementStatus PLACED
  dict unset pin_places $name
}
if {[dict size $pin_places]} {
  error "floorplan: $pin_places_file names ports that the top lacks: [dict keys $pin_places]"
}

# scan
# The synchronizers' first stages stay plain flops.
swap_scan_flops scan_en {*meta_q*}
global_connect

check_macros
save_stage 2_floorplan
