{
  "top": "etc_top",
  "files": [
    "rtl/etc_pkg.sv",
    "rtl/etc_cg.sv",
    "rtl/etc_lane.sv",
    "rtl/etc_tacc.sv",
    "rtl/etc_base.sv",
    "rtl/etc_sched.sv",
    "rtl/etc_pack.sv",
    "rtl/etc_tile.sv",
    "rtl/etc_reset_sync.sv",
    "rtl/etc_sync2.sv",
    "rtl/etc_handshake.sv",
    "rtl/etc_bank.sv",
    "rtl/etc_stager.sv",
    "rtl/etc_feeder.sv",
    "rtl/etc_outq.sv",
    "rtl/etc_apb.sv",
    "rtl/etc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.925,
      "target_ns": 0.925
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etc_tb",
    "files": [
      "tb/etc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=throughput",
      "+test=stalls",
      "+test=apb",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=resets",
      "+test=lone",
      "+test=reset_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etc_model.py",
  "macros": [
    "fakeram_256x128",
    "etc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/etc_top/config.mk",
    "sdc": [
      "constraints/etc_top.sdc"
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
