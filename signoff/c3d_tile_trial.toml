include = "signoff/c3d_tile.limits.toml"
design = "designs/c3d_tile_trial.json"

[files]
synth = "build/c3d_tile_trial/1_synth/synth.v"
def = "build/c3d_tile_trial/final.def"
gds = "build/c3d_tile_trial/final.gds"

# the tile with spares of release 1.2, which the trial changes in metal alone
[frozen]
start = "build/c3d_tile_spare/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a fix after tape-out may change wires and vias only: three spares leave their tie net for the new logic of xg_error, and every cell, fill included, stays as placed"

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

# the tile's own ports, with xg_error held for two cycles: full write queues, requantization words meeting load
# words, late and rule-breaking load beats, resets in mid-command, and the width of xg_error after a drop
[[extra_bench]]
top = "c3d_tile_tb"
files = ["build/trial/tb/c3d_tile_tb.sv"]
plusargs = [
  "+test=frame",
  "+test=queue_full",
  "+test=queue_full +seed=2",
  "+test=requant_full",
  "+test=requant_meets_loads",
  "+test=late_beats",
  "+test=load_drop",
  "+test=error_hold",
  "+test=reset_mid_command",
  "+test=reset_mid_command +seed=3 +verilator+rand+reset+2",
]

# Trial bounds
# The trial changes wires and vias alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The three nets of the new logic, the tie net that its spares leave, the output net of the old inverter that
# xg_error's buffer leaves, and the nets of error_q, the reset register and the clock leaf that gain a load make 8 in
# the stage's run, bounded here at twice that for wires moved aside.
[[goal]]
figure = "nets_rerouted"
max = 16

# Release 1.2 has setup +31.9 ps at SS and hold +8.2 ps at FF, far from the trial's paths, so its bounds stand.
[[goal]]
figure = "setup_slack_ns"
min = 0.0269

[[goal]]
figure = "hold_slack_ns"
min = 0.0052

# Release 1.2 dropped 0.385% of the supply, and the three spares that the trial wakes switch only on a drop.
[[goal]]
figure = "ir_drop_pct"
max = 0.40
