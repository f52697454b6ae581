proc read_views {corner} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::env(SET_RC_TCL)
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc load_netlist {netlist top sdc} {
  read_views slow
  read_verilog $netlist
  link_design $top
  read_constraints $sdc
}

proc load_stage {stage sdc} {
  read_views slow
  read_db $::build_dir/$stage.odb
  read_constraints $sdc
}

# The database serves the next stage, the DEF the sign-off, the pictures and the other place-and-route tool.
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

proc report_stage {stage} {
  set report $::build_dir/$stage.rpt
  report_design_area > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
