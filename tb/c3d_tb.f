rtl/c3d_pkg.sv
rtl/c3d_sync.sv
rtl/c3d_clock_gate.sv
rtl/c3d_sram_sp.sv
rtl/c3d_sram_2p.sv
rtl/c3d_tile_ctrl.sv
rtl/c3d_ring.sv
rtl/c3d_wbuf.sv
rtl/c3d_mac_array.sv
rtl/c3d_psum.sv
rtl/c3d_requant.sv
rtl/c3d_tile.sv
rtl/c3d_handshake_send.sv
rtl/c3d_handshake_receive.sv
rtl/c3d_cfg_ring.sv
rtl/c3d_seq.sv
rtl/c3d_xchg.sv
rtl/c3d_ingress.sv
rtl/c3d_egress.sv
rtl/c3d_top.sv
sim/fakeram_256x64.sv
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
tb/c3d_tb_pkg.sv
tb/c3d_tb.sv
