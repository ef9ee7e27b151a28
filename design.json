{
  "top": "dfu",
  "files": [
    "rtl/dfu_sync.sv",
    "rtl/dfu_icg.sv",
    "rtl/dfu_rf_macro.sv",
    "rtl/dfu_rf.sv",
    "rtl/dfu_iq.sv",
    "rtl/dfu_ahb.sv",
    "rtl/dfu_csr.sv",
    "rtl/dfu_unpack.sv",
    "rtl/dfu_array.sv",
    "rtl/dfu_norm.sv",
    "rtl/dfu_round.sv",
    "rtl/dfu_pack.sv",
    "rtl/dfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 3.333, "target_ns": 3.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "dfu_tb",
    "files": ["tb/dfu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=special",
      "+test=rounding",
      "+test=backpressure",
      "+test=wakeup",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_reset +seed=2 +fabric_ns=2.3",
      "+test=ahb +seed=3 +fabric_ns=2.3",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfu_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dfu_func.sdc"]},
  "goal": {"figure": "cycles_per_multiply_times_groups", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
