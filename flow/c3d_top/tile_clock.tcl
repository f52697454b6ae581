source flow/lib/stage.tcl
read_views slow
read_db $::env(TILE_DB)
read_constraints $::env(TILE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A placed tile has no clock tree yet, and its view would show the top every clock pin inside it as one load of
# over a picofarad at zero delay. A tree built here gives the view the clock pin's load and an estimate of the
# tile's insertion delay, until the tile's own routed views replace it.
clock_tree_synthesis
write_db $::env(VIEWS_DIR)/c3d_tile_clock.odb
write_verilog $::env(VIEWS_DIR)/c3d_tile_clock.v
