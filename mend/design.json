{
  "top": "tre_slice",
  "files": [
    "build/v22/src/rtl/tre_aging.v",
    "build/v22/src/rtl/tre_clock_gate.v",
    "build/v22/src/rtl/tre_clock_mux.v",
    "build/v22/src/rtl/tre_config.v",
    "build/v22/src/rtl/tre_egress.v",
    "build/v22/src/rtl/tre_flow_ctx.v",
    "build/v22/src/rtl/tre_free.v",
    "build/v22/src/rtl/tre_ingress.v",
    "build/v22/src/rtl/tre_mbist.v",
    "build/v22/src/rtl/tre_probe.v",
    "build/v22/src/rtl/tre_reset_sync.v",
    "build/v22/src/rtl/tre_residue_fold.v",
    "build/v22/src/rtl/tre_residue_sum.v",
    "build/v22/src/rtl/tre_sequencer.v",
    "build/v22/src/rtl/tre_slice.v",
    "build/v22/src/rtl/tre_sram_256x128.v",
    "build/v22/src/rtl/tre_sram_256x64.v",
    "build/v22/src/rtl/tre_sync.v",
    "build/v22/src/rtl/tre_table_bank.v",
    "build/v22/src/rtl/tre_tap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tre_tb",
    "files": [
      "build/v22/src/tb/tre_tb.sv"
    ],
    "inc": [
      "build/v22/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=inorder",
      "+test=reorder",
      "+test=overlap",
      "+test=aging",
      "+test=config",
      "+test=backpressure",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=bist",
      "+test=workload",
      "+test=stress",
      "+test=generation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "layout/config22.mk",
    "sdc": [
      "constraints/func_v22.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
