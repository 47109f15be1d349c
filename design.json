{
  "top": "motion_estimator",
  "files": [
    "rtl/candidate_scorer_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/block_sequencer.sv",
    "rtl/broadcast_stage.sv",
    "rtl/candidate_generator.sv",
    "rtl/candidate_scorer.sv",
    "rtl/candidate_store.sv",
    "rtl/clock_gate.sv",
    "rtl/core_registers.sv",
    "rtl/current_block_buffer.sv",
    "rtl/current_block_store.sv",
    "rtl/field_rows.sv",
    "rtl/gain_divider.sv",
    "rtl/local_best.sv",
    "rtl/march_bist.sv",
    "rtl/pass1_accumulator.sv",
    "rtl/pass2_cost.sv",
    "rtl/reference_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/response_buffer.sv",
    "rtl/ring_slave.sv",
    "rtl/scorer_schedule.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/top_bist.sv",
    "rtl/vector_output.sv",
    "rtl/window_aligner.sv",
    "rtl/window_loader.sv",
    "rtl/window_port.sv",
    "rtl/winner_select.sv",
    "rtl/motion_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "motion_estimator_tb",
    "files": [
      "tb/motion_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slow_fetch",
      "+test=backpressure",
      "+test=pixel_burst",
      "+test=edges",
      "+test=clamps",
      "+test=reset_core",
      "+test=reset_pass2",
      "+test=reset_ring",
      "+test=ring",
      "+test=bist",
      "+test=reset_fetch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/motion_model.py",
  "macros": [
    "candidate_scorer",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "blocks_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
