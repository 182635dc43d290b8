{
  "top": "ncf",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mod",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fe",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_mod_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncf_tb",
    "files": [
      "tb/ncf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors",
      "tests/cases/*.scn"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=freeze_commit",
      "+test=update_rule",
      "+test=reset_mod",
      "+test=reset_fe",
      "+test=reset_pulse",
      "+test=fifo_phase",
      "+test=fifo_offset",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ncf_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ncf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
