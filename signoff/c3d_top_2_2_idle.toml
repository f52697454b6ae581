# the idle power of the top of release 2.2, from the idle run's quiet window; only its power check is run, and
# scripts/check_goals.py judges its goal
# Each tile counts with the power of its own idle run, which make writes from that run's report into the second
# included file, since the sign-off counts a hardened block's run by itself only where that run passed in full.
include = ["signoff/c3d_top.limits.toml", "build/signoff/c3d_tile_2_0_idle.macro.toml"]
design = "designs/c3d_top_2_2_idle.json"

[vars]
layout = "build/c3d_top_2_2"
tile = "build/c3d_tile_2_0"

[files]
synth = "build/c3d_top_power_h/1_synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# the idle window of the idle run
[power]
workload = "+test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

# Release 1.2 drew 339.72 mW in the same window of the same run: 120 mW of SRAM estimate for the 48 macros, and
# 219.70 mW besides the top's own leakage. The target is at least 75% less, 54.93 mW. The tiles' leakage (6.35 mW in
# release 1.2) counts inside their power at both ends, which makes the goal stricter than the target.
[[goal]]
figure = "idle_power_less_estimate_and_leakage_mw"
value = "power_mw - 120.0 - leakage_power_mw"
max = 54.93
