set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# speed grade
# The functional period and the share of it that the top's paths take outside the tile's ports: 1,000 ps and 550 ps
# in the 1.0 GHz grade (the defaults), 833 ps and 450 ps in the 1.2 GHz grade, whose sign-off configurations and
# flow set both.
set clock_period 1000
if {[info exists ::env(C3D_PERIOD_PS)]} {
  set clock_period $::env(C3D_PERIOD_PS)
}
set budget 550
if {[info exists ::env(C3D_PORT_BUDGET_PS)]} {
  set budget $::env(C3D_PORT_BUDGET_PS)
}

# clk
if {$mode eq "shift"} {
  set clock_period 10000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, which the slow and fast corners reuse, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test controls
# The flow leaves scan_en and test_mode free so that both the functional and the shift paths are timed and repaired.
if {$mode eq "func"} {
  # functional operation holds scan and test off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
  # scan shift holds the chains in shift and the reset synchronizers bypassed
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# The top's exchange, command and load paths give these budgets: from R4 beside the tile row, or the sequencer and
# load registers, to the tile's input register, and from the tile's output register to R2 beside the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# command
set_input_delay {*}$outside -max $budget [get_ports {seq_*}]
set_input_delay {*}$outside -min 0 [get_ports {seq_*}]

# exchange
set_input_delay {*}$outside -max $budget [get_ports {xb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xb_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {xg_*}]
set_output_delay {*}$outside -min 0 [get_ports {xg_*}]

# load path
set_input_delay {*}$outside -max $budget [get_ports {ld_valid ld_weight ld_sel ld_addr[*] ld_lane[*] ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_weight ld_sel ld_addr[*] ld_lane[*] ld_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# reset and test controls
set_input_delay {*}$outside -max $budget [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n test_mode scan_en}]

# scan data
# The chains keep 550 ps outside in every grade: chains 0 to 3 reach tile 0 from the top's ports through the buffers
# that hold them at FF.
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
