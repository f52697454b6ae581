include = "signoff/c3d_top.limits.toml"
design = "designs/c3d_top.json"

[files]
synth = "build/c3d_top/1_synth/synth.v"
def = "build/c3d_top_spare/final.def"
gds = "build/c3d_top_spare/final.gds"

# the routed top of release 1.1
[frozen]
start = "build/c3d_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are added in free sites of the routed top; nothing else is placed anew"

[[mode]]
name = "func"
sdc = ["constraints/c3d_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c3d_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "c3d_tile"
lef = "build/c3d_tile_spare/views/c3d_tile.lef"
gds = "build/c3d_tile_spare/final.gds"
lib = { slow = "build/c3d_tile_spare/views/c3d_tile_ss.lib", typical = "build/c3d_tile_spare/views/c3d_tile_tt.lib", fast = "build/c3d_tile_spare/views/c3d_tile_ff.lib" }
report = "build/signoff/c3d_tile_spare.full/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# scan and test ports, and the stream and ring ports in shift mode
[[timing.port]]
name = ["scan_in[4]", "scan_out[4]"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# chains 0 to 3 enter tile 0 straight from their ports, and share the tile's input budget with the wire to it
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["in_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["cfg_ring_*", "cfg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# register ring handshakes: request, acknowledge and every bit of the held data word pass through c3d_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.u_control_receive.acknowledge", "u_cfg_ring.u_control_send.data", "u_cfg_ring.u_control_send.request", "u_cfg_ring.u_status_receive.acknowledge", "u_cfg_ring.u_status_send.data", "u_cfg_ring.u_status_send.request"]
reason = "four-phase handshakes between clk and cfg_clk; the data word is held while its request is up, and the receiver takes it one cycle after the synchronized request"

# reset pins, each into its own domain and into the other domain's listen logic
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_ring_sync.meta_q", "u_core_reset_sync.meta_q"]
modes = ["func"]
reason = "the asynchronous core reset pin, synchronized into clk for the core and into cfg_clk for the ring's status receiver"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta_q", "u_ring_reset_core_sync.meta_q"]
modes = ["func"]
reason = "the asynchronous ring reset pin, synchronized into cfg_clk for the ring node and into clk for the core's control receiver"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, and the tester drives both resets as static inputs"

# spare cells
# the 252 spares of 18 islands at the plan's places; the sign-off does not count their 18 tie cells as added cells
[[goal]]
figure = "cells_added"
max = 252

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 18 tie nets are new, and the router moves some neighbouring wires aside to reach their pins, 5 nets in the
# stage's run. The bound is the tie nets and twice those neighbours.
[[goal]]
figure = "nets_rerouted"
max = 28

# Release 1.1 has setup +118.6 ps at SS and hold +9.0 ps at FF. The spares load no released net, and the tile with
# spares keeps its ports' timing, so together they may cost at most 5 ps of setup and 3 ps of hold.
[[goal]]
figure = "setup_slack_ns"
min = 0.1136

[[goal]]
figure = "hold_slack_ns"
min = 0.0060

# The spares draw only leakage. Release 1.1 dropped 1.68% of the supply.
[[goal]]
figure = "ir_drop_pct"
max = 1.70
