{
  "top": "candidate_scorer",
  "files": [
    "rtl/candidate_scorer_pkg.sv",
    "rtl/candidate_scorer.sv",
    "rtl/window_port.sv",
    "rtl/window_aligner.sv",
    "rtl/reference_buffer.sv",
    "rtl/current_block_store.sv",
    "rtl/candidate_store.sv",
    "rtl/scorer_schedule.sv",
    "rtl/pass1_accumulator.sv",
    "rtl/pass2_cost.sv",
    "rtl/gain_divider.sv",
    "rtl/local_best.sv",
    "rtl/march_bist.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "motion_estimator_tb",
    "files": [
      "rtl/block_sequencer.sv",
      "rtl/broadcast_stage.sv",
      "rtl/candidate_generator.sv",
      "rtl/core_registers.sv",
      "rtl/current_block_buffer.sv",
      "rtl/field_rows.sv",
      "rtl/response_buffer.sv",
      "rtl/ring_slave.sv",
      "rtl/sram_256x32.sv",
      "rtl/top_bist.sv",
      "rtl/vector_output.sv",
      "rtl/window_loader.sv",
      "rtl/winner_select.sv",
      "rtl/motion_estimator.sv",
      "tb/motion_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_scorer_0",
    "plusargs": [
      "+test=workload",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/motion_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/candidate_scorer.tcl",
    "sdc": [
      "constraints/candidate_scorer.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
