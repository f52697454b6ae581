# the idle power of the tile of release 4.0, from the idle run's quiet window; only its power check is run, and
# scripts/check_goals.py judges its goal
include = "signoff/c3d_tile_l8.limits.toml"
design = "designs/c3d_tile_l8_idle.json"

[vars]
layout = "build/c3d_tile_4_0"

[files]
synth = "build/c3d_tile_l8/1_synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/c3d_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c3d_tile.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# budgets written from the top's exchange, command and load paths
[[timing.port]]
name = ["seq_*", "xb_*", "ld_*", "xg_*", "scan_*", "rst_n", "test_mode"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass, so test_mode has no load inside it; the port keeps the tile's test controls the same as the top's"

# the idle window of the idle run
[power]
workload = "+test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

# Release 1.2 drew 42.32 mW in the same window of the same run: 15 mW of SRAM estimate, 0.79 mW of leakage and
# 26.53 mW of switching and internal power. The target is at least 75% less of the latter, 6.63 mW.
[[goal]]
figure = "idle_power_less_estimate_and_leakage_mw"
value = "power_mw - 15.0 - leakage_power_mw"
max = 6.63
