{
  "top": "greenstone_pf",
  "files": [
    "rtl/pf_clock_gate.sv",
    "rtl/pf_sync.sv",
    "rtl/pf_reset_sync.sv",
    "rtl/pf_sram_index.sv",
    "rtl/pf_sram_history.sv",
    "rtl/pf_intake.sv",
    "rtl/pf_index_table.sv",
    "rtl/pf_bank_arbiter.sv",
    "rtl/pf_history.sv",
    "rtl/pf_delta_match.sv",
    "rtl/pf_walker.sv",
    "rtl/pf_train.sv",
    "rtl/pf_replay.sv",
    "rtl/pf_filter.sv",
    "rtl/pf_issue_queue.sv",
    "rtl/pf_registers.sv",
    "rtl/pf_ahb_slave.sv",
    "rtl/pf_ahb_target.sv",
    "rtl/greenstone_pf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_l2",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_l2_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "greenstone_pf_tb",
    "files": [
      "model/pf_model.sv",
      "tb/pf_checker.sv",
      "tb/greenstone_pf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=replay,delta_wrap",
      "+test=stale,check_cycles",
      "+test=ahb",
      "+test=reset_l2",
      "+test=reset_ahb",
      "+test=reset_both +seed=3",
      "+test=backpressure",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pf_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/greenstone_pf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_train_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
