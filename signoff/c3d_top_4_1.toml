include = "signoff/c3d_top_l8.limits.toml"
design = "designs/c3d_top_4_1.json"

[vars]
layout = "build/c3d_top_4_1"
tile = "build/c3d_tile_4_0"
tile_report = "build/signoff/c3d_tile_4_0.full/report.json"

[files]
synth = "build/c3d_top_l8_h/1_synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 4.1: the top of release 4.0 with the register ring's handshakes mended, laid out again on the tiles of
# release 4.0, in its outline and with its pins
[frozen]
start = "build/c3d_top_4_0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 4.1 takes the place of that of release 4.0 in the same chip, on the same tiles, so its ports, pins, pin order and outline stay those of release 4.0"

# each reset pin's path inside the top is bounded to half the period, which leaves the chip the other half
[[mode]]
name = "func"
sdc = ["constraints/c3d_top_func.sdc"]
vars = { C3D_RESET_BOUND_PS = "500" }

[[mode]]
name = "shift"
sdc = ["constraints/c3d_top_shift.sdc"]
vars = { C3D_RESET_BOUND_PS = "500" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "c3d_tile"
lef = "$tile/views/c3d_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/c3d_tile_ss.lib", typical = "$tile/views/c3d_tile_tt.lib", fast = "$tile/views/c3d_tile_ff.lib" }
report = "$tile_report"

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

# the idle bench: a frame after a long idle time, frames, weight packets, register ring accesses and resets swept
# across the cycle in which the tiles' root gates close, and a random start
[[extra_bench]]
top = "c3d_idle_tb"
files = ["build/lanes8_handshake/tb/c3d_tb_pkg.sv", "build/lanes8_handshake/tb/c3d_idle_tb.sv"]
plusargs = [
  "+test=idle",
  "+test=wake +seed=1",
  "+test=wake +seed=2",
  "+test=wake +seed=3",
  "+test=wake +seed=4",
  "+test=wake +seed=5",
  "+test=wake +seed=6",
  "+test=wake +seed=7",
  "+test=ring_idle +seed=1",
  "+test=ring_idle +seed=2",
  "+test=reset_idle +seed=1",
  "+test=reset_idle +seed=2 +verilator+rand+reset+2 +verilator+seed+5",
]

# power, recorded beside the tops of releases 4.0 (224.72 mW, 29,510 nJ, 0.0068 mW of own leakage) and 2.0 (285.27 mW,
# 19,575 nJ, 0.0065 mW)
[[goal]]
figure = "power_mw"

[[goal]]
figure = "workload_energy_nj"

[[goal]]
figure = "leakage_power_mw"
