{
  "top": "nowra_ime",
  "files": [
    "build/status/rtl/ime_sync2.v",
    "build/status/rtl/ime_reset_sync.v",
    "build/status/rtl/ime_clock_gate.v",
    "build/status/rtl/ime_sram_64x256.v",
    "build/status/rtl/ime_seed_conv.v",
    "build/status/rtl/ime_fill_ctrl.v",
    "build/status/rtl/ime_window_store.v",
    "build/status/rtl/ime_cur_store.v",
    "build/status/rtl/ime_search_seq.v",
    "build/status/rtl/ime_ref_align.v",
    "build/status/rtl/ime_row_engine.v",
    "build/status/rtl/ime_cost_acc.v",
    "build/status/rtl/ime_best_select.v",
    "build/status/rtl/ime_mode_decide.v",
    "build/status/rtl/ime_revision.v",
    "build/status/rtl/ime_ring_node.v",
    "build/status/rtl/ime_cfg_sync.v",
    "build/status/rtl/nowra_ime.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "nowra_ime_tb",
    "files": [
      "build/status/tb/nowra_ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=weights",
      "+test=order",
      "+test=core_reset",
      "+test=ring",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=bias",
      "+test=bias_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nowra_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
