# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 and M6 straps serve the spine and the channels. M7 runs over the whole die and meets every tile
# M6 strap that it crosses, and M8 and M9 carry the supply to its pins on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
dict for {layer strap} [dict merge $spine_straps $tile_straps $upper_straps] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The generated V6 and V8 arrays stand closer than the rules allow, so their cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile draws about 66 mA. Over the tiles, where M7 carries little signal wiring, a second set of M7 straps
# halves their pitch, midway between those of the core grid. The offset counts from each tile's own corner, so
# the two columns get grids of their own. A pair that would come within the clearance of the tile's pin edge
# moves the set inward, since its vias would block the router's way into the pins.
lassign [dict get $tile_straps M7] width spacing pitch offset
set pair [expr {2 * $width + $spacing}]
set edge_clearance 1.5
set core_west [[[ord::get_db_block] getCoreArea] xMin]
foreach column {west east} first {0 1} {
  set names {}
  for {set index $first} {$index < 2 * $tile_rows} {incr index 2} {
    lappend names "^g_tile..$index...u_tile\$"
  }
  set box [[tile_instance $first] getBBox]
  set tile_width [microns [$box getDX]]
  set center [expr {fmod([microns [expr {$core_west - [$box xMin]}]] + $offset + $pitch / 2.0 + 10 * $pitch, $pitch)}]
  if {$column eq "west"} {
    set last [expr {$center + floor(($tile_width - $center) / $pitch) * $pitch}]
    set excess [expr {$last - $width / 2.0 + $pair - ($tile_width - $edge_clearance)}]
    if {$excess > 0} {
      set center [expr {$center - $excess}]
    }
  } elseif {$center - $width / 2.0 < $edge_clearance} {
    set center [expr {$edge_clearance + $width / 2.0}]
  }
  define_pdn_grid -name tile_$column -voltage_domains CORE -macro -instances $names -grid_over_pg_pins
  add_pdn_stripe -grid tile_$column -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $center
  add_pdn_connect -grid tile_$column -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid tile_$column -layers {M7 M8}
}

pdngen
