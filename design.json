{
  "top": "pce",
  "files": [
    "rtl/cfl_builder.sv",
    "rtl/clock_gate.sv",
    "rtl/control_registers.sv",
    "rtl/control_ring.sv",
    "rtl/cost_lane.sv",
    "rtl/evaluation_scheduler.sv",
    "rtl/intra_predictor.sv",
    "rtl/lane_reduction.sv",
    "rtl/luma_intake.sv",
    "rtl/partition_comparator.sv",
    "rtl/pce.sv",
    "rtl/pending_store.sv",
    "rtl/predictor_port.sv",
    "rtl/rate_tables.sv",
    "rtl/ring_node.sv",
    "rtl/source_store.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/verdict_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "pce_tb",
    "files": [
      "model/pce_model_pkg.sv",
      "tb/pce_tb_pkg.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=bank_swap",
      "+test=config",
      "+test=long_pred",
      "+test=source_ahead",
      "+test=enable",
      "+test=crossing",
      "+test=narrow_frame"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pce_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pce_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}