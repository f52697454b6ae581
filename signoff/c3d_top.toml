include = "signoff/c3d_top.limits.toml"
design = "designs/c3d_top.json"

[files]
synth = "build/c3d_top/1_synth/synth.v"
def = "build/c3d_top/final.def"
gds = "build/c3d_top/final.gds"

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
lef = "build/c3d_tile/views/c3d_tile.lef"
gds = "build/c3d_tile/final.gds"
lib = { slow = "build/c3d_tile/views/c3d_tile_ss.lib", typical = "build/c3d_tile/views/c3d_tile_tt.lib", fast = "build/c3d_tile/views/c3d_tile_ff.lib" }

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
