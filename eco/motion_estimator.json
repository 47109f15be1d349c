{
  "top": "motion_estimator",
  "files": [
    "build/eco1/src/tree/rtl/candidate_scorer_pkg.sv",
    "build/eco1/src/tree/rtl/bit_sync.sv",
    "build/eco1/src/tree/rtl/block_sequencer.sv",
    "build/eco1/src/tree/rtl/broadcast_stage.sv",
    "build/eco1/src/tree/rtl/candidate_generator.sv",
    "build/eco1/src/tree/rtl/candidate_scorer.sv",
    "build/eco1/src/tree/rtl/candidate_store.sv",
    "build/eco1/src/tree/rtl/clock_gate.sv",
    "build/eco1/src/tree/rtl/core_registers.sv",
    "build/eco1/src/tree/rtl/current_block_buffer.sv",
    "build/eco1/src/tree/rtl/current_block_store.sv",
    "build/eco1/src/tree/rtl/field_rows.sv",
    "build/eco1/src/tree/rtl/gain_divider.sv",
    "build/eco1/src/tree/rtl/local_best.sv",
    "build/eco1/src/tree/rtl/march_bist.sv",
    "build/eco1/src/tree/rtl/pass1_accumulator.sv",
    "build/eco1/src/tree/rtl/pass2_cost.sv",
    "build/eco1/src/tree/rtl/reference_buffer.sv",
    "build/eco1/src/tree/rtl/reset_sync.sv",
    "build/eco1/src/tree/rtl/response_buffer.sv",
    "build/eco1/src/tree/rtl/ring_slave.sv",
    "build/eco1/src/tree/rtl/scorer_schedule.sv",
    "build/eco1/src/tree/rtl/sram_256x32.sv",
    "build/eco1/src/tree/rtl/sram_256x64.sv",
    "build/eco1/src/tree/rtl/top_bist.sv",
    "build/eco1/src/tree/rtl/vector_output.sv",
    "build/eco1/src/tree/rtl/window_aligner.sv",
    "build/eco1/src/tree/rtl/window_loader.sv",
    "build/eco1/src/tree/rtl/window_port.sv",
    "build/eco1/src/tree/rtl/winner_select.sv",
    "build/eco1/src/tree/rtl/motion_estimator.sv"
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
      "build/eco1/src/tree/tb/motion_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tree/tests/cases"
    ],
    "defines": {
      "CASE_ROOT": "\"build/eco1/src/tree/tests/cases/\""
    },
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
  "spec": "build/eco1/src/tree/doc/interface.rst",
  "model": "build/eco1/src/tree/model/motion_model.py",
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
