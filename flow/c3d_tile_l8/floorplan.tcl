source flow/c3d_tile/setup.tcl
load_netlist $build_dir/1_synth/synth.v $design $sdc_file

# outline
# The derivative's outline is derived in the plan from its synthesized tile at 54% starting utilization, in the
# proportion that gives the die 1.6:1. A margin of two rows keeps the rails and cells off the tile's edge.
set core_width 106.272
set core_height 97.200
set margin 0.54
set macro_step_x 0.432
set macro_step_y 2.16
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site $::env(SITE)
source $::env(TRACKS_TCL)
utl::info FLW 10 "outline [format %.3f $width] x [format %.3f $height] um, cells [format %.0f [design_area]] um2, utilization [format %.3f [expr {[design_area] / ($core_width * $core_height)}]]"

# memories
# Places count from the core's lower left corner. The macros' pins lie on their west edge (R0) or, mirrored, on
# their east edge (MY). The ring memories stand in the south-east corner under the pin band, facing each other
# across the ring logic, next to the load and gather pins. The weight memories stand on the far (west) edge,
# facing the weight buffer. The partial-sum memories face each other above the requantizer, with the MAC array to
# their east and north.
set ring [find_memories fakeram_256x64 *ring*]
set weights [find_memories fakeram_256x64 *wbuf*]
set partial_sums [find_memories fakeregfile_128x64 *psum*]
lassign [memory_size [lindex $ring 0]] ram_width ram_height
lassign [memory_size [lindex $partial_sums 0]] file_width file_height
set halo 2.0
set channel 14.0

set ring_east_x [expr {$core_width - $halo - $ram_width}]
set ring_west_x [expr {$ring_east_x - $channel - $ram_width}]
place_memory [lindex $ring 1] $ring_east_x 0 R0
place_memory [lindex $ring 0] $ring_west_x 0 MY

place_memory [lindex $weights 0] 0 0 MY
place_memory [lindex $weights 1] 0 [expr {$core_height - $ram_height}] MY

set partial_sum_span [expr {2 * $file_width + $channel}]
set partial_sum_x [expr {($ram_width + $ring_west_x) / 2 - $partial_sum_span / 2}]
set partial_sum_y [expr {$ram_height + $halo}]
place_memory [lindex $partial_sums 0] $partial_sum_x $partial_sum_y MY
place_memory [lindex $partial_sums 1] [expr {$partial_sum_x + $file_width + $channel}] $partial_sum_y R0

# memory pins on tracks
# The macro grid counts from the core's corner, which lies 12 nm off the M4 tracks, so every memory pin would sit
# between two tracks and the router could not reach it. Each memory moves up and right, by less than a track, until
# its M4 pins are centred on the M4 tracks and an M3 track crosses each pin 6 nm from its west side. With the M3
# track elsewhere, the router ended the wires into the pins of some memories inside the memory, too near its supply
# bars 24 nm behind the pins, and left hundreds of spacing violations there.
proc memory_pins_on_tracks {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set cross_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  lassign [$cross_tracks getGridPatternX 0] origin_x count step_x
  lassign [$tracks getGridPatternY 0] origin_y count step_y
  set shift_x [expr {($origin_x - [$box xMin] - 6) % $step_x}]
  set shift_y [expr {($origin_y - ([$box yMin] + [$box yMax]) / 2) % $step_y}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  $inst setPlacementStatus FIRM
}
foreach memory [concat $ring $weights $partial_sums] {
  memory_pins_on_tracks $memory
}

# taps
# Rows are cut at a halo around each memory. Taps stand 50 um apart in each row, and at both ends of every row
# piece, so that no cell lies more than 25 um from one. Pieces under 8 um, in the corners between the weight and
# partial-sum memories, are dropped; the 10 um pieces in the channels between facing memories stay, for the logic
# at their pins.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 8

# power grid
source flow/c3d_tile/pdn.tcl

# pins
# One order for every copy of the tile, in a band from 40 um above its lower edge, so that the lowest pin clears
# the keep-out at the top. The load and gather pins come first, beside the ring, then the command, clock and
# test pins, and the exchange broadcast last, beside the MAC array. At 0.24 um a pin the 211 pins end 7.5 um
# below the shorter tile's upper edge.
place_edge_pins flow/c3d_tile/pin_order.txt east 40.0 0.240 {M4 M6} $build_dir/pins.csv

# scan
# The synchronizers' first stages stay plain flops.
swap_scan_flops scan_en {*meta_q*}
global_connect

check_macros
save_stage 2_floorplan
