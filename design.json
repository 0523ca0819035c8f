{
  "top": "eye_tracker",
  "files": [
    "rtl/et_pkg.sv",
    "rtl/cnn_pkg.sv",
    "rtl/argmax_unit.sv",
    "rtl/async_fifo.sv",
    "rtl/boundary_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/cnn_engine.sv",
    "rtl/cnn_fetch.sv",
    "rtl/cnn_issue.sv",
    "rtl/cnn_memories.sv",
    "rtl/cnn_param_file.sv",
    "rtl/cnn_sequencer.sv",
    "rtl/config_decoder.sv",
    "rtl/eye_tracker.sv",
    "rtl/fit_intake.sv",
    "rtl/fit_microcode.sv",
    "rtl/fit_regfile.sv",
    "rtl/fit_solver.sv",
    "rtl/fp_add.sv",
    "rtl/fp_div.sv",
    "rtl/fp_mul.sv",
    "rtl/frame_parser.sv",
    "rtl/gaze_packet.sv",
    "rtl/glint_slots.sv",
    "rtl/int_to_float.sv",
    "rtl/iris_moments.sv",
    "rtl/label_rows.sv",
    "rtl/mac_array.sv",
    "rtl/mac_lane.sv",
    "rtl/output_writer.sv",
    "rtl/pixel_capture.sv",
    "rtl/pupil_sums.sv",
    "rtl/requant_round.sv",
    "rtl/requant_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/settings_regs.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/stats_unit.sv",
    "rtl/stem_feed.sv",
    "rtl/sync_2ff.sv",
    "rtl/weight_stage.sv",
    "rtl/window_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pixel",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pixel_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eye_tracker_tb",
    "files": [
      "tb/eye_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=labels",
      "+test=glints",
      "+test=blink",
      "+test=truncate",
      "+test=blanking",
      "+test=config",
      "+test=reset_pixel",
      "+test=reset_core",
      "+test=backpressure",
      "+test=reset_pixel +fill=8",
      "+test=reset_pixel +fill=16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/packet.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/eye_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
