set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
source flow/lib/stage.tcl
read_views $corner
read_db $::env(TILE_DB)
read_constraints $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# timing view of this corner alone
write_timing_model -library_name c3d_tile_$::env(CORNER_TAG) $views/c3d_tile_$::env(CORNER_TAG).lib

# The tile routes on M1 to M6 over its whole outline, so the view blocks these layers from the floorplan on,
# before the tile's own wires take them.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/c3d_tile.lef
}
