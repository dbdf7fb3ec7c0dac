{
  "top": "sge_ingress",
  "files": [
    "build/source_ready/rtl/common/*.sv",
    "build/source_ready/rtl/ingress/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sge_tb",
    "files": [
      "build/source_ready/rtl/top/*.sv",
      "build/source_ready/rtl/lane/*.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_ingress",
    "plusargs": [
      "+test=block",
      "+test=credit",
      "+test=key",
      "+test=drain",
      "+test=flush",
      "+test=gap",
      "+test=idle_gap",
      "+test=narrow",
      "+test=reset",
      "+test=special",
      "+test=width",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sge_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "rtl/macros/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/macros/fakeram7_128x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "rtl/macros/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_ingress_tall/config.mk",
    "sdc": [
      "constraints/sge_ingress_tall.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Faithfully Rounded Truncated Multipliers"
    ]
  }
}
