{
  "top": "c3d_tile",
  "files": [
    "build/lanes8/rtl/c3d_pkg.sv",
    "build/lanes8/rtl/c3d_sync.sv",
    "build/lanes8/rtl/c3d_clock_gate.sv",
    "build/lanes8/rtl/c3d_sram_sp.sv",
    "build/lanes8/rtl/c3d_sram_2p.sv",
    "build/lanes8/rtl/c3d_tile_ctrl.sv",
    "build/lanes8/rtl/c3d_ring.sv",
    "build/lanes8/rtl/c3d_wbuf.sv",
    "build/lanes8/rtl/c3d_mac_array.sv",
    "build/lanes8/rtl/c3d_psum.sv",
    "build/lanes8/rtl/c3d_requant.sv",
    "build/lanes8/rtl/c3d_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "c3d_idle_tb",
    "files": [
      "build/lanes8/rtl/c3d_handshake_send.sv",
      "build/lanes8/rtl/c3d_handshake_receive.sv",
      "build/lanes8/rtl/c3d_cfg_ring.sv",
      "build/lanes8/rtl/c3d_seq.sv",
      "build/lanes8/rtl/c3d_xchg.sv",
      "build/lanes8/rtl/c3d_ingress.sv",
      "build/lanes8/rtl/c3d_egress.sv",
      "build/lanes8/rtl/c3d_top.sv",
      "build/lanes8/tb/c3d_tb_pkg.sv",
      "build/lanes8/tb/c3d_idle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/c3d_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/c3d_tile/setup.tcl",
    "sdc": [
      "constraints/c3d_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
