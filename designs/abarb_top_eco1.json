{
  "top": "abarb_top",
  "files": [
    "build/eco1/src/rtl/abarb_pkg.sv",
    "build/eco1/src/rtl/common/*.sv",
    "build/eco1/src/rtl/part/*.sv",
    "build/eco1/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "abarb_part",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "bench": {
    "top": "abarb_tb",
    "files": [
      "build/eco1/src/model/abarb_ref_pkg.sv",
      "build/eco1/src/tb/abarb_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases/murphi_*.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=capture",
      "+test=loss",
      "+test=timeout",
      "+test=overflow",
      "+test=wrap",
      "+test=same_unit",
      "+test=backpressure",
      "+test=ring",
      "+test=reset",
      "+test=corner"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/abarb_ref_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/abarb_top/config.mk",
    "sdc": [
      "flow/abarb_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
