{
  "top": "rosefinch_2k_row",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/through_pipe.sv",
    "rtl/pixel_issue.sv",
    "rtl/residual_filter.sv",
    "rtl/phase_unit.sv",
    "rtl/mbist_collar.sv",
    "rtl/line_buffer.sv",
    "rtl/column_stream.sv",
    "rtl/front_end.sv",
    "rtl/window_former.sv",
    "rtl/candidate_generator.sv",
    "rtl/job_control.sv",
    "rtl/lane_slice.sv",
    "rtl/lane_back_end.sv",
    "rtl/finalize.sv",
    "rtl/lane.sv",
    "rtl/result_merger.sv",
    "rtl/register_bridge.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/register_file.sv",
    "rtl/rosefinch_2k.sv",
    "rtl/rosefinch_2k_row.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rosefinch_2k_row_tb",
    "files": [
      "tb/rosefinch_model.sv",
      "tb/rosefinch_2k_row_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=row",
      "+test=row +seed=2",
      "+test=traffic",
      "+test=traffic +seed=3",
      "+test=limits",
      "+test=scan",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=memory_test"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rosefinch_model.sv",
  "macros": [
    "rosefinch_2k",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rosefinch_row.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
