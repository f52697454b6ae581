include = "signoff/c3d_tile.limits.toml"
design = "designs/c3d_tile_eco.json"

[files]
synth = "build/c3d_tile_eco/1_synth/synth.v"
def = "build/c3d_tile_spare/final.def"
gds = "build/c3d_tile_spare/final.gds"

# the routed tile of release 1.1, after its ECO
[frozen]
start = "build/c3d_tile_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are added in free sites of the routed tile; nothing else is placed anew"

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
files = ["build/eco/tb/c3d_tile_tb.sv"]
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

# spare cells
# the 364 spares of 28 islands on the plan's 22 um grid; the sign-off does not count their 28 tie cells as added cells
[[goal]]
figure = "cells_added"
max = 364

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 28 tie nets are new, and the router moves some neighbouring wires aside to reach their pins, 18 nets in the
# stage's run. The bound is the tie nets and twice those neighbours.
[[goal]]
figure = "nets_rerouted"
max = 64

# Release 1.1 has setup +31.9 ps at SS and hold +8.2 ps at FF. The spares load no released net, so they may cost at
# most 5 ps of setup and 3 ps of hold through the wires moved aside.
[[goal]]
figure = "setup_slack_ns"
min = 0.0269

[[goal]]
figure = "hold_slack_ns"
min = 0.0052

# The spares draw only leakage. Release 1.1 dropped 0.385% of the supply.
[[goal]]
figure = "ir_drop_pct"
max = 0.40
