include = "signoff/c3d_tile.limits.toml"
design = "designs/c3d_tile_3_0.json"

[vars]
layout = "build/c3d_tile_3_0"

[files]
synth = "build/c3d_tile_speed/1_synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 3.0, the 1.2 GHz grade, is a new layout of the 3.0 RTL on the floorplan of release 1.0, so only the tile's
# boundary is kept
[frozen]
start = "build/c3d_tile_2_0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile of the 1.2 GHz grade takes the place of that of the 1.0 GHz grade (release 2.0) in the same top, so its ports, pins, pin order and outline stay those of release 2.0"

# the 1.2 GHz grade: an 833 ps period, of which the top's paths take 450 ps outside the tile's ports
[[mode]]
name = "func"
sdc = ["constraints/c3d_tile.sdc"]
vars = { C3D_PERIOD_PS = "833", C3D_PORT_BUDGET_PS = "450" }

[[mode]]
name = "shift"
sdc = ["constraints/c3d_tile.sdc"]
vars = { C3D_PERIOD_PS = "833", C3D_PORT_BUDGET_PS = "450" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# budgets written from the top's exchange, command and load paths: at 1.2 GHz the top's side takes 450 ps of the
# 833 ps (it took at most 343 ps in release 2.0's flat timing), and the tile keeps 383 ps; the scan data ports
# keep 550 ps, as in release 2.0, for the hold buffers on the chains' way into tile 0
[[timing.port]]
name = ["seq_*", "xb_*", "ld_*", "xg_*", "rst_n", "scan_en", "test_mode"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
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
files = ["build/speed/tb/c3d_tile_tb.sv"]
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

# speed grade: 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.8334

# power at 1.2 GHz
# Release 2.0 spent 2,410 nJ on the workload run at 1.0 GHz. The frame takes the same cycles in less time, so the
# energy per frame may rise by the faster cells and larger tree only, at most 10%: 2,651 nJ.
[[goal]]
figure = "workload_energy_nj"
max = 2651

# The power, the power less the SRAM estimate and the leakage are recorded beside release 2.0's 35.13 mW, 20.13 mW
# and 0.782 mW.
[[goal]]
figure = "power_mw"

[[goal]]
figure = "power_less_sram_estimate_mw"
value = "power_mw - 15.0"

[[goal]]
figure = "leakage_power_mw"
