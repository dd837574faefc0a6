{
  "top": "axc_array",
  "files": [
    "build/eco/source/rtl/axc_clock_gate.v",
    "build/eco/source/rtl/axc_sync.v",
    "build/eco/source/rtl/axc_reset_sync.v",
    "build/eco/source/rtl/axc_csa_tree.v",
    "build/eco/source/rtl/axc_booth_encoder.v",
    "build/eco/source/rtl/axc_booth_product.v",
    "build/eco/source/rtl/axc_slicer.v",
    "build/eco/source/rtl/axc_lms_bank.v",
    "build/eco/source/rtl/axc_datapath.v",
    "build/eco/source/rtl/axc_err_power.v",
    "build/eco/source/rtl/axc_ring_core.v",
    "build/eco/source/rtl/axc_ring_node.v",
    "build/eco/source/rtl/axc_tile.v",
    "build/eco/source/rtl/axc_sequencer.v",
    "build/eco/source/rtl/axc_ring_master.v",
    "build/eco/source/rtl/axc_array.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "axc_array_tb",
    "files": [
      "build/eco/source/tb/axc_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=bubble",
      "+test=line",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=transport",
      "+test=extremes",
      "+test=vectors",
      "+test=adapt_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/axc_model.py",
  "macros": [
    "axc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/axc_array/config.mk",
    "sdc": [
      "constraints/axc_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
