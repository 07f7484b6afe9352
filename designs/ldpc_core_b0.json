{
  "top": "ldpc_core",
  "files": [
    "build/b0/rtl/common/*.v",
    "build/b0/rtl/core/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dec",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "build/b0/rtl/top/*.v",
      "build/b0/tb/ldpc_tb.sv"
    ],
    "inc": [
      "build/b0/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_core0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early_stop",
      "+test=registers",
      "+test=backpressure",
      "+test=fail",
      "+test=stress",
      "+test=reset_dec",
      "+test=reset_reg",
      "+test=reset_tx",
      "+test=reset_all",
      "+test=framing",
      "+test=chain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
