# The crossings' bound is one functional core period of the speed grade (c3d_top_func.sdc).
set core_period 1000
if {[info exists ::env(C3D_PERIOD_PS)]} {
  set core_period $::env(C3D_PERIOD_PS)
}

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# test controls
# Scan shift holds every chain in shift and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] c3d_top.sdc]

# resets
# With the synchronizers bypassed, the tester drives each reset in step with its own clock.
set_input_delay {*}$core_clock -max 450 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports cfg_rst_n]

# Each reset also reaches the first synchronizer stage of the other clock, a plain flop outside the chains. In the
# 8-lane derivative (C3D_RESET_BOUND_PS) that path has no hold check, as in func, so that no hold cells for the
# other clock's later tree land on the path that func uses. Its setup check against the other clock stays.
if {[info exists ::env(C3D_RESET_BOUND_PS)]} {
  set_false_path -hold -from [get_ports rst_n] -to [get_cells -hierarchical *u_core_reset_ring_sync*meta_q*]
  set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells -hierarchical *u_ring_reset_core_sync*meta_q*]
}
