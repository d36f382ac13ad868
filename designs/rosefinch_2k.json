{
  "top": "rosefinch_2k",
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
    "rtl/rosefinch_2k.sv"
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
    "top": "rosefinch_2k_tb",
    "files": [
      "tb/rosefinch_model.sv",
      "tb/rosefinch_2k_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=bank_edges",
      "+test=row_ends",
      "+test=spans",
      "+test=limits",
      "+test=passthrough",
      "+test=resets",
      "+test=transfers",
      "+test=memory_test",
      "+test=memory_checks",
      "+test=memory_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rosefinch_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rosefinch.sdc"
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
