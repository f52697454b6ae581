set design c3d_tile
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/c3d_tile.sdc

source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
