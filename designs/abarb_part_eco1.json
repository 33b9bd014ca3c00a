{
  "top": "abarb_part",
  "files": [
    "build/eco1/src/rtl/abarb_pkg.sv",
    "build/eco1/src/rtl/common/*.sv",
    "build/eco1/src/rtl/part/*.sv"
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
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "bench": {
    "top": "abarb_tb",
    "files": [
      "build/eco1/src/rtl/top/*.sv",
      "build/eco1/src/model/abarb_ref_pkg.sv",
      "build/eco1/src/tb/abarb_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases/murphi_*.txt"
    ],
    "instance": "dut.g_part[0].u_part",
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
    "config": "flow/abarb_part/config.mk",
    "sdc": [
      "flow/abarb_part/func.sdc"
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
