source flow/lib/stage.tcl
read_views slow
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the registers' mean clock arrival, which the written file keeps as the reference pin
# that the slow corner chose.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
