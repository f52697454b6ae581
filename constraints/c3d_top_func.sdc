# speed grade
# The core period: 1,000 ps in the 1.0 GHz grade (the default), 833 ps in the 1.2 GHz grade, whose sign-off
# configurations and flow set it.
set core_period 1000
if {[info exists ::env(C3D_PERIOD_PS)]} {
  set core_period $::env(C3D_PERIOD_PS)
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# test controls
# Functional operation holds scan shift and the test bypasses off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] c3d_top.sdc]

# resets
# Both resets are asynchronous, each into two synchronizers: rst_n into the core's and into the ring node's listen
# logic, cfg_rst_n into the ring node's and into the core's control receiver. They get no input delay. Each path to
# a first stage is bounded to one core period, so that a reset lands in a known cycle, and has no hold check, since
# the second stage takes up any late change. The 8-lane derivative bounds the path inside the top to half the
# period (C3D_RESET_BOUND_PS), which leaves the chip the other half.
set reset_bound $core_period
if {[info exists ::env(C3D_RESET_BOUND_PS)]} {
  set reset_bound $::env(C3D_RESET_BOUND_PS)
}
set core_reset_stages [get_cells -hierarchical {*u_core_reset_sync*meta_q* *u_core_reset_ring_sync*meta_q*}]
set ring_reset_stages [get_cells -hierarchical {*u_cfg_reset_sync*meta_q* *u_ring_reset_core_sync*meta_q*}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports cfg_rst_n] -to $ring_reset_stages
set_false_path -hold -from [get_ports cfg_rst_n] -to $ring_reset_stages
