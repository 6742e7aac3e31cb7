{
  "top": "brail_ifu",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brail_ifu_tb",
    "files": [
      "tb/ifu_tb_pkg.sv",
      "tb/brail_ifu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load +seed=1",
      "+test=idle +seed=2",
      "+test=partial_load +seed=3",
      "+test=successor +seed=4",
      "+test=gated +seed=5",
      "+test=empty +seed=6",
      "+test=dependency +seed=7",
      "+test=redirect +seed=8",
      "+test=registers +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_reg +seed=11",
      "+test=traffic +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ifu_tb_pkg.sv",
  "macros": [
    {
      "name": "ifu_slice"
    },
    {
      "name": "fakeram_256x128",
      "model": "rtl/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_32x46",
      "model": "rtl/macros/fakeram_32x46.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brail_ifu",
    "sdc": [
      "constraints/brail_ifu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
