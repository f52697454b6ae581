include = "signoff/c3d_tile.limits.toml"
design = "designs/c3d_tile_2_0.json"

[vars]
layout = "build/c3d_tile_2_0"

[files]
synth = "build/c3d_tile_power/1_synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 2.0 is a new layout of the 2.0 RTL on the floorplan of release 1.0, so only the tile's boundary is kept
[frozen]
start = "build/c3d_tile_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile of release 2.0 replaces that of release 1.2 in the same top, so its ports, pins, pin order and outline stay those of release 1.2"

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

# the tile's own ports: full write queues, requantization words meeting load words, late and rule-breaking load beats,
# resets in mid-command
[[extra_bench]]
top = "c3d_tile_tb"
files = ["build/power/tb/c3d_tile_tb.sv"]
plusargs = [
  "+test=frame",
  "+test=queue_full",
  "+test=queue_full +seed=2",
  "+test=requant_full",
  "+test=requant_meets_loads",
  "+test=late_beats",
  "+test=load_drop",
  "+test=reset_mid_command",
  "+test=reset_mid_command +seed=3 +verilator+rand+reset+2",
]

# The tile bench's runs at 8 lanes are not a bench here: the mutant check reads the RTL once, without a bench's
# defines, so they would meet the tile at 16 lanes. make ci-lanes8 runs them on the patched RTL.

# power
# Release 1.2 drew 45.81 mW on the workload, 15 mW of it the SRAM estimate (power.macro_mw) and 30.81 mW from the
# cells' and macros' own power. The target is 10% less of the latter, 27.73 mW.
[[goal]]
figure = "power_less_sram_estimate_mw"
value = "power_mw - 15.0"
max = 27.73

# The power less all macro power, the macros' own Liberty power included, is recorded beside it: 8.50 mW in
# release 1.2.
[[goal]]
figure = "power_less_macros_mw"
value = "power_mw - macro_power_mw"

# Release 1.2 spent 3,143 nJ on the workload run. The frame time stays, so the energy must fall in step with the
# power, to 3,143 x 42.73 / 45.81.
[[goal]]
figure = "workload_energy_nj"
max = 2932

# Release 1.2 leaked 0.7908 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.7908
