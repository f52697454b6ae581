set design c3d_tile
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/c3d_tile.sdc

source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# Behind the clock tree every stage times setup and hold at the slow and the fast corner together, the memories'
# typical view serving both.
proc load_corners {stage sdc} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$stage.odb
  read_constraints $sdc
}
