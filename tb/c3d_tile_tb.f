rtl/c3d_pkg.sv
rtl/c3d_clock_gate.sv
rtl/c3d_sram_sp.sv
rtl/c3d_sram_2p.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram_256x64.sv
sim/fakeregfile_128x64.sv
rtl/c3d_tile_ctrl.sv
rtl/c3d_ring.sv
rtl/c3d_wbuf.sv
rtl/c3d_mac_array.sv
rtl/c3d_psum.sv
rtl/c3d_requant.sv
rtl/c3d_tile.sv
tb/c3d_tile_tb.sv
