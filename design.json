{
  "top": "uakari_crw",
  "files": [
    "rtl/crw_sync.sv",
    "rtl/crw_clock_gate.sv",
    "rtl/crw_sram_64x256.sv",
    "rtl/crw_sram_64x28.sv",
    "rtl/crw_sram_256x64.sv",
    "rtl/crw_reset.sv",
    "rtl/crw_intake.sv",
    "rtl/crw_store.sv",
    "rtl/crw_stepper.sv",
    "rtl/crw_evaluator.sv",
    "rtl/crw_eval_array.sv",
    "rtl/crw_merge.sv",
    "rtl/crw_queue_bank.sv",
    "rtl/crw_queue_writer.sv",
    "rtl/crw_drain.sv",
    "rtl/crw_regs.sv",
    "rtl/crw_core_regs.sv",
    "rtl/uakari_crw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "uakari_crw_tb",
    "files": [
      "tb/uakari_crw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stall",
      "+test=order",
      "+test=drain",
      "+test=arith",
      "+test=origin",
      "+test=resets",
      "+test=origin_blocked",
      "+test=backlog",
      "+test=ready_toggle",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/crw_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/uakari_crw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Tile-based graphics pipeline for SIMT GP-GPU, section 3 (Tile based Rasterizer)"
    ]
  }
}
