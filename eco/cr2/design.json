{
  "top": "ncf",
  "files": [
    "build/cr2/rtl/*.v"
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
      "tests/cases/*.scn",
      "build/cr2/vectors"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +vectors=build/cr2/vectors/",
      "+test=config +vectors=build/cr2/vectors/",
      "+test=freeze_commit +vectors=build/cr2/vectors/",
      "+test=update_rule +vectors=build/cr2/vectors/",
      "+test=reset_mod +vectors=build/cr2/vectors/",
      "+test=reset_fe +vectors=build/cr2/vectors/",
      "+test=reset_pulse +vectors=build/cr2/vectors/",
      "+test=fifo_phase +vectors=build/cr2/vectors/",
      "+test=fifo_offset +vectors=build/cr2/vectors/",
      "+test=backpressure +vectors=build/cr2/vectors/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/cr2/model/ncf_model.py",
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
