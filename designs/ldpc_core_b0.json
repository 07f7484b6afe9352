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
      "+test=early_stop +then=twin_column",
      "+test=registers_b0",
      "+test=backpressure",
      "+test=fail +then=chain",
      "+test=stress_b0",
      "+test=reset_dec +power_up=dec_first +verilator+rand+reset+2",
      "+test=reset_reg +power_up=reg_first +verilator+rand+reset+2",
      "+test=reset_tx +then=core_latency",
      "+test=reset_all +then=reset_both +power_up=together +verilator+rand+reset+2",
      "+test=framing +then=input_slice,register_restart"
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
