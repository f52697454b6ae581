source flow/lib/stage.tcl
read_views slow
read_db $::env(HANDOFF_DB)

# The extraction reaches the timer only through the written SPEF, which is all that this session needs.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
