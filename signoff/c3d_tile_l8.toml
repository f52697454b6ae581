include = "signoff/c3d_tile_l8.limits.toml"
design = "designs/c3d_tile_l8.json"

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

# budgets written from the top's exchange, command and load paths in the derivative's die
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

# the tile's own ports at 8 lanes: full write queues, requantization words meeting load words, late and
# rule-breaking load beats, resets in mid-command
[[extra_bench]]
top = "c3d_tile_tb"
files = ["build/lanes8/tb/c3d_tile_tb.sv"]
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

# power, recorded beside release 2.0's tile (35.13 mW, 2,410 nJ, 0.782 mW of leakage)
[[goal]]
figure = "power_less_sram_estimate_mw"
value = "power_mw - 15.0"

[[goal]]
figure = "workload_energy_nj"

[[goal]]
figure = "leakage_power_mw"
