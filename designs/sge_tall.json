{
  "top": "sge",
  "files": [
    "build/source_ready/rtl/common/*.sv",
    "build/source_ready/rtl/ingress/*.sv",
    "build/source_ready/rtl/lane/*.sv",
    "build/source_ready/rtl/top/*.sv"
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
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    },
    {
      "name": "sge_ingress"
    },
    {
      "name": "sge_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_tall/config.mk",
    "sdc": [
      "constraints/sge_tall.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Faithfully Rounded Truncated Multipliers"
    ]
  }
}
