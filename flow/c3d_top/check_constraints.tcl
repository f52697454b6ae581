source flow/c3d_top/setup.tcl
read_views slow
read_db $::env(CHECK_DB)
read_constraints $::env(CHECK_SDC)
check_constraints $asynchronous_inputs
