{
  "top": "c3d_top",
  "files": [
    "build/handshake/rtl/c3d_pkg.sv",
    "build/handshake/rtl/c3d_sync.sv",
    "build/handshake/rtl/c3d_clock_gate.sv",
    "build/handshake/rtl/c3d_sram_sp.sv",
    "build/handshake/rtl/c3d_sram_2p.sv",
    "build/handshake/rtl/c3d_tile_ctrl.sv",
    "build/handshake/rtl/c3d_ring.sv",
    "build/handshake/rtl/c3d_wbuf.sv",
    "build/handshake/rtl/c3d_mac_array.sv",
    "build/handshake/rtl/c3d_psum.sv",
    "build/handshake/rtl/c3d_requant.sv",
    "build/handshake/rtl/c3d_tile.sv",
    "build/handshake/rtl/c3d_handshake_send.sv",
    "build/handshake/rtl/c3d_handshake_receive.sv",
    "build/handshake/rtl/c3d_cfg_ring.sv",
    "build/handshake/rtl/c3d_seq.sv",
    "build/handshake/rtl/c3d_xchg.sv",
    "build/handshake/rtl/c3d_ingress.sv",
    "build/handshake/rtl/c3d_egress.sv",
    "build/handshake/rtl/c3d_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "c3d_tb",
    "files": [
      "build/handshake/tb/c3d_tb_pkg.sv",
      "build/handshake/tb/c3d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reload",
      "+test=fullrate",
      "+test=packets",
      "+test=first_frame +verilator+rand+reset+2 +verilator+seed+7",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=vectors +case=tests/cases/basic",
      "+test=vectors +case=tests/cases/bad_packets",
      "+test=handshake_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/c3d_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "c3d_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/c3d_top/setup.tcl",
    "sdc": [
      "constraints/c3d_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
