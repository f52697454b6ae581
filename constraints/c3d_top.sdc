# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# typical-only memory views, present only when the tiles are timed flat
foreach memory {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# port drivers and loads
set core_inputs [get_ports {in_valid in_data[*] in_last out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] rst_n}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_last scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_inputs [get_ports {cfg_ring_in cfg_ring_shift cfg_ring_capture cfg_ring_update scan_in[4] cfg_rst_n}]
set ring_outputs [get_ports {cfg_ring_out scan_out[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {clk cfg_clk}] $core_inputs $ring_inputs]
set_load 4 [concat $core_outputs $ring_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival cfg_clk]

# input stream, west edge
set_input_delay {*}$core_clock -max 450 [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$core_clock -max 450 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# output stream, east edge
set_output_delay {*}$core_clock -max 400 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*] out_last}]
set_input_delay {*}$core_clock -max 400 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]

# register ring, north edge
set_input_delay {*}$ring_clock -max 4000 [get_ports {cfg_ring_in cfg_ring_shift cfg_ring_capture cfg_ring_update}]
set_input_delay {*}$ring_clock -min 0 [get_ports {cfg_ring_in cfg_ring_shift cfg_ring_capture cfg_ring_update}]
set_output_delay {*}$ring_clock -max 4000 [get_ports cfg_ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports cfg_ring_out]

# scan chains, 0 to 3 on clk and 4 on cfg_clk
# Chains 0 to 3 enter tile 0 straight from their ports, so the port's budget and the path to tile 0 share the
# tile's 550 ps input budget. That path carries the delay that the tile's input hold asks for at FF, 120 to 160 ps
# at SS, so the ports get 300 ps of it.
set_input_delay {*}$core_clock -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_clock -max 4000 [get_ports scan_in[4]]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in[4]]
set_output_delay {*}$ring_clock -max 4000 [get_ports scan_out[4]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[4]]

# crossings between clk and cfg_clk
set core_first_stages [get_cells -hierarchical {*u_control_receive*meta_q* *u_status_send*meta_q*}]
set ring_first_stages [get_cells -hierarchical {*u_status_receive*meta_q* *u_control_send*meta_q*}]
# The handshake data words are held stable for at least two destination cycles before the request is seen, so
# each path into a first synchronizer stage only needs a bound, one functional core period ($core_period, set by
# the file that sources this one), and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks cfg_clk] -to $core_first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_first_stages
set_false_path -hold -from [get_clocks clk] -to $ring_first_stages
