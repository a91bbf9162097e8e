{
  "top": "cid_top_l32",
  "files": [
    "rtl/cid_sync.sv",
    "rtl/cid_clock_gate.sv",
    "rtl/cid_sram_512x32.sv",
    "rtl/cid_sram_256x32.sv",
    "rtl/cid_sine_table.sv",
    "rtl/cid_ingress.sv",
    "rtl/cid_sequencer.sv",
    "rtl/cid_derotator.sv",
    "rtl/cid_correlator.sv",
    "rtl/cid_realign.sv",
    "rtl/cid_rotator.sv",
    "rtl/cid_combiner.sv",
    "rtl/cid_detector.sv",
    "rtl/cid_ring_node.sv",
    "rtl/cid_registers.sv",
    "rtl/cid_passthrough.sv",
    "rtl/cid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "pt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "cid_tb",
    "files": [
      "tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/cid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l32"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=latency",
      "+test=realign",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=ring_races",
      "+test=short_snippets",
      "+test=realign_backlog",
      "+test=reset_sweep"
    ],
    "defines": [
      "CID_TOP=cid_top_l32",
      "CID_LAGS=32",
      "CID_CASES=\"tests/cases_l32\""
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cid_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cid_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snippet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CID_TOP_L32"
  ]
}