{
  "top": "etc_tile",
  "files": [
    "rtl/etc_pkg.sv",
    "rtl/etc_cg.sv",
    "rtl/etc_lane.sv",
    "rtl/etc_tacc.sv",
    "rtl/etc_base.sv",
    "rtl/etc_sched.sv",
    "rtl/etc_pack.sv",
    "rtl/etc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.925,
      "target_ns": 0.925
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "etc_tb",
    "files": [
      "rtl/etc_reset_sync.sv",
      "rtl/etc_sync2.sv",
      "rtl/etc_handshake.sv",
      "rtl/etc_bank.sv",
      "rtl/etc_stager.sv",
      "rtl/etc_feeder.sv",
      "rtl/etc_outq.sv",
      "rtl/etc_apb.sv",
      "rtl/etc_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/etc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/etc_tile/config.mk",
    "sdc": [
      "constraints/etc_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
