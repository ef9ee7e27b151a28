{
  "top": "dfu",
  "files": [
    "build/eco/rtl/dfu_sync.sv",
    "build/eco/rtl/dfu_icg.sv",
    "build/eco/rtl/dfu_rf_macro.sv",
    "build/eco/rtl/dfu_rf.sv",
    "build/eco/rtl/dfu_iq.sv",
    "build/eco/rtl/dfu_ahb.sv",
    "build/eco/rtl/dfu_csr.sv",
    "build/eco/rtl/dfu_unpack.sv",
    "build/eco/rtl/dfu_array.sv",
    "build/eco/rtl/dfu_norm.sv",
    "build/eco/rtl/dfu_round.sv",
    "build/eco/rtl/dfu_pack.sv",
    "build/eco/rtl/dfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dfu_tb",
    "files": [
      "tb/dfu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=random +seed=1 +cases=tests/cases/eco",
      "+test=special +cases=tests/cases/eco",
      "+test=rounding +cases=tests/cases/eco",
      "+test=backpressure +cases=tests/cases/eco",
      "+test=wakeup +cases=tests/cases/eco",
      "+test=ahb +cases=tests/cases/eco",
      "+test=core_reset +cases=tests/cases/eco",
      "+test=fabric_reset +cases=tests/cases/eco",
      "+test=fabric_reset +seed=2 +fabric_ns=2.3 +cases=tests/cases/eco",
      "+test=ahb +seed=3 +fabric_ns=2.3 +cases=tests/cases/eco",
      "+test=random +seed=2 +cases=tests/cases/eco"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfu_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_multiply_times_groups",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
