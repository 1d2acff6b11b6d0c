{
  "top": "duiker_lu",
  "files": [
    "rtl/lu_clock_gate.sv",
    "rtl/lu_sram.sv",
    "rtl/lu_bank.sv",
    "rtl/lu_row_table.sv",
    "rtl/lu_pivot.sv",
    "rtl/lu_fma.sv",
    "rtl/lu_lane_tap.sv",
    "rtl/lu_lane_factor.sv",
    "rtl/lu_lane_drain.sv",
    "rtl/lu_lane.sv",
    "rtl/lu_recip.sv",
    "rtl/lu_ingress.sv",
    "rtl/lu_egress.sv",
    "rtl/lu_csr.sv",
    "rtl/duiker_lu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lite_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "duiker_lu_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/duiker_lu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=special",
      "+test=errors",
      "+test=backpressure",
      "+test=mixed",
      "+test=reset",
      "+test=timeout",
      "+test=config",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_32",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sparse LU Decomposition using FPGA (Johnson et al.)"
    ]
  }
}
