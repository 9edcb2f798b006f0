{
  "top": "mqe_engine",
  "files": [
    "rtl/mqe_pkg.sv",
    "rtl/mqe_ack_seq.sv",
    "rtl/mqe_bank.sv",
    "rtl/mqe_bank_clear.sv",
    "rtl/mqe_bank_entry_pipe.sv",
    "rtl/mqe_bank_fill.sv",
    "rtl/mqe_bank_input.sv",
    "rtl/mqe_bank_insert.sv",
    "rtl/mqe_bank_issue.sv",
    "rtl/mqe_bank_match.sv",
    "rtl/mqe_bank_queue.sv",
    "rtl/mqe_bank_remove.sv",
    "rtl/mqe_bank_report.sv",
    "rtl/mqe_bank_ring_node.sv",
    "rtl/mqe_bank_sum.sv",
    "rtl/mqe_clock_gate.sv",
    "rtl/mqe_engine.sv",
    "rtl/mqe_fanout.sv",
    "rtl/mqe_ingress.sv",
    "rtl/mqe_report_hop.sv",
    "rtl/mqe_report_merge.sv",
    "rtl/mqe_reset_sync.sv",
    "rtl/mqe_result_merge.sv",
    "rtl/mqe_ring_commit.sv",
    "rtl/mqe_ring_hop.sv",
    "rtl/mqe_ring_node.sv",
    "rtl/mqe_skid_buffer.sv",
    "rtl/mqe_sram_256x128.sv",
    "rtl/mqe_sram_256x64.sv",
    "rtl/mqe_sync.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mqe_engine_tb",
    "files": [
      "model/mqe_model_pkg.sv",
      "tb/mqe_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paired",
      "+test=eight",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hazard",
      "+test=report_stall",
      "+test=corner",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mqe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mqe_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqe_engine/config.mk",
    "sdc": [
      "constraints/mqe_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_engine_series_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
