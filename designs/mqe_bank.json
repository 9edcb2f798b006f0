{
  "top": "mqe_bank",
  "files": [
    "rtl/mqe_pkg.sv",
    "rtl/mqe_clock_gate.sv",
    "rtl/mqe_sync.sv",
    "rtl/mqe_sram_256x128.sv",
    "rtl/mqe_sram_256x64.sv",
    "rtl/mqe_ring_hop.sv",
    "rtl/mqe_ring_commit.sv",
    "rtl/mqe_bank_ring_node.sv",
    "rtl/mqe_bank_clear.sv",
    "rtl/mqe_bank_input.sv",
    "rtl/mqe_bank_issue.sv",
    "rtl/mqe_bank_match.sv",
    "rtl/mqe_bank_remove.sv",
    "rtl/mqe_bank_fill.sv",
    "rtl/mqe_bank_insert.sv",
    "rtl/mqe_bank_report.sv",
    "rtl/mqe_bank_sum.sv",
    "rtl/mqe_bank_entry_pipe.sv",
    "rtl/mqe_bank_queue.sv",
    "rtl/mqe_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mqe_bank_tb",
    "files": [
      "model/mqe_model_pkg.sv",
      "tb/mqe_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr7",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mqe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqe_bank/config.mk",
    "sdc": [
      "constraints/mqe_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_series_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
