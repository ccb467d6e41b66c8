{
  "top": "einbeck_brs",
  "files": [
    "rtl/brs_ahb_slave.sv",
    "rtl/brs_bank.sv",
    "rtl/brs_clear_sweep.sv",
    "rtl/brs_clock_gate.sv",
    "rtl/brs_completion_queue.sv",
    "rtl/brs_config_port.sv",
    "rtl/brs_ingress_lane.sv",
    "rtl/brs_release_engine.sv",
    "rtl/brs_request_crossbar.sv",
    "rtl/brs_reset_tree.sv",
    "rtl/brs_response_path.sv",
    "rtl/brs_round_robin.sv",
    "rtl/brs_sram_bitmap.sv",
    "rtl/brs_sram_mask.sv",
    "rtl/brs_sram_state.sv",
    "rtl/brs_sync.sv",
    "rtl/einbeck_brs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "einbeck_brs_tb",
    "files": [
      "tb/brs_ref_model.sv",
      "tb/einbeck_brs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=stepping",
      "+test=hazard",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_reset +core_period_ns=2.5",
      "+test=backpressure",
      "+test=classify",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/brs_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "arrival_rate_of_banks_half",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Combined Analytical and Deferred-Merge Sizing Algorithms for Fixed-Outline Floorplanning"
    ]
  }
}
