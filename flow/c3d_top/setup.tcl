set design c3d_top
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/c3d_top_func.sdc

source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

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
set upper_straps {M8 {1.6 1.0 21.6 4.0} M9 {1.6 1.0 21.6 4.0}}

# placement
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set place_density 0.6
set gather_depth 10.0
set center_size 20.0
set fence_margin 3.0
set scan_chains 5
