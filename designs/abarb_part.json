{
  "top": "abarb_part",
  "files": [
    "rtl/abarb_pkg.sv",
    "rtl/common/*.sv",
    "rtl/part/*.sv"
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
      "rtl/top/*.sv",
      "model/abarb_ref_pkg.sv",
      "tb/abarb_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/abarb_ref_pkg.sv",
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
