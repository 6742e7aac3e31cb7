{
  "top": "ifu_slice",
  "files": ["rtl/ifu_slice.sv", "rtl/slice_*.sv", "rtl/ram_*.sv", "rtl/ifu_clock_gate.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "brail_ifu_tb",
    "files": [
      "rtl/brail_ifu.sv",
      "rtl/ifu_csr*.sv",
      "rtl/ifu_fill_hub.sv",
      "rtl/ifu_launch.sv",
      "rtl/ifu_request_node.sv",
      "rtl/ifu_reset_sync.sv",
      "rtl/ifu_sync.sv",
      "tb/ifu_tb_pkg.sv",
      "tb/brail_ifu_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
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
    {"name": "fakeram_256x128", "model": "rtl/macros/fakeram_256x128.sv"},
    {"name": "fakeram_32x46", "model": "rtl/macros/fakeram_32x46.sv"},
    {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/ifu_slice", "sdc": ["constraints/ifu_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
