{
  "top": "rosefinch",
  "files": [
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sync_2ff.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/sram_1p_512x64.sv",
    "build/eco/source/rtl/sram_2p_256x32.sv",
    "build/eco/source/rtl/through_pipe.sv",
    "build/eco/source/rtl/pixel_issue.sv",
    "build/eco/source/rtl/residual_filter.sv",
    "build/eco/source/rtl/phase_unit.sv",
    "build/eco/source/rtl/line_buffer.sv",
    "build/eco/source/rtl/column_stream.sv",
    "build/eco/source/rtl/front_end.sv",
    "build/eco/source/rtl/window_former.sv",
    "build/eco/source/rtl/candidate_generator.sv",
    "build/eco/source/rtl/job_control.sv",
    "build/eco/source/rtl/lane_slice.sv",
    "build/eco/source/rtl/lane_back_end.sv",
    "build/eco/source/rtl/finalize.sv",
    "build/eco/source/rtl/lane.sv",
    "build/eco/source/rtl/result_merger.sv",
    "build/eco/source/rtl/register_bridge.sv",
    "build/eco/source/rtl/register_file.sv",
    "build/eco/source/rtl/rosefinch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
    "top": "rosefinch_tb",
    "files": [
      "build/eco/source/tb/rosefinch_model.sv",
      "build/eco/source/tb/rosefinch_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=frames +seed=2",
      "+test=spans",
      "+test=limits",
      "+test=limits +seed=3",
      "+test=passthrough",
      "+test=resets",
      "+test=resets +seed=4",
      "+test=transfers",
      "+test=bridge_write",
      "+test=dropped_starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/tb/rosefinch_model.sv",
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
