{
  "top": "ubc_top",
  "files": [
    "rtl/ubc_sync.v",
    "rtl/ubc_reset_sync.v",
    "rtl/ubc_clock_gate.v",
    "rtl/ubc_sram_256x48.v",
    "rtl/ubc_sram_64x64.v",
    "rtl/ubc_mbist.v",
    "rtl/ubc_cfg_sink.v",
    "rtl/ubc_branch_in.v",
    "rtl/ubc_state_engine.v",
    "rtl/ubc_coef_store.v",
    "rtl/ubc_pilot_est.v",
    "rtl/ubc_equalizer.v",
    "rtl/ubc_phase_loop.v",
    "rtl/ubc_branch.v",
    "rtl/ubc_sram_256x64.v",
    "rtl/ubc_sample_in.v",
    "rtl/ubc_grant_loader.v",
    "rtl/ubc_burst_seq.v",
    "rtl/ubc_reciprocal.v",
    "rtl/ubc_combiner.v",
    "rtl/ubc_pair_ctrl.v",
    "rtl/ubc_clamp.v",
    "rtl/ubc_ring_node.v",
    "rtl/ubc_tap.v",
    "rtl/ubc_start_monitor.v",
    "rtl/ubc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ubc_tb",
    "files": [
      "tb/ubc_ref_model.sv",
      "tb/ubc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets +then=ring_reset_transfer,ring_reset_reads",
      "+test=ring_stopped +then=start_bound_ring_reset",
      "+test=pair +then=mode_phases",
      "+test=leaf_patterns +then=short_symbols",
      "+test=backpressure +then=start_bound_pair",
      "+test=first_symbol +then=start_bound_dsp_reset",
      "+test=underrun +then=hazards",
      "+test=misaligned +then=start_bound_idle,start_bound_five,start_bound_four",
      "+test=bist +bist_resets",
      "+test=review_a +then=start_bound_snapshot",
      "+test=review_b +then=start_bound_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ubc_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ubc_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ubc_top/config.mk",
    "sdc": [
      "constraints/ubc_top.four_branch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
