{
  "top": "c3d_tile",
  "files": [
    "build/speed/rtl/c3d_pkg.sv",
    "build/speed/rtl/c3d_sync.sv",
    "build/speed/rtl/c3d_clock_gate.sv",
    "build/speed/rtl/c3d_sram_sp.sv",
    "build/speed/rtl/c3d_sram_2p.sv",
    "build/speed/rtl/c3d_tile_ctrl.sv",
    "build/speed/rtl/c3d_ring.sv",
    "build/speed/rtl/c3d_wbuf.sv",
    "build/speed/rtl/c3d_mac_array.sv",
    "build/speed/rtl/c3d_psum.sv",
    "build/speed/rtl/c3d_requant.sv",
    "build/speed/rtl/c3d_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/speed/rtl/c3d_handshake_send.sv",
      "build/speed/rtl/c3d_handshake_receive.sv",
      "build/speed/rtl/c3d_cfg_ring.sv",
      "build/speed/rtl/c3d_seq.sv",
      "build/speed/rtl/c3d_xchg.sv",
      "build/speed/rtl/c3d_ingress.sv",
      "build/speed/rtl/c3d_egress.sv",
      "build/speed/rtl/c3d_top.sv",
      "build/speed/tb/c3d_tb_pkg.sv",
      "build/speed/tb/c3d_idle_tb.sv"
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
