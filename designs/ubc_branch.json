{
  "top": "ubc_branch",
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
    "rtl/ubc_branch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ubc_tb",
    "files": [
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
      "rtl/ubc_top.v",
      "tb/ubc_ref_model.sv",
      "tb/ubc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ring_stopped",
      "+test=pair +then=mode_phases",
      "+test=leaf_patterns +then=short_symbols",
      "+test=backpressure",
      "+test=first_symbol",
      "+test=underrun +then=hazards",
      "+test=misaligned",
      "+test=bist +bist_resets",
      "+test=review_a",
      "+test=review_b"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ubc_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ubc_branch/config.mk",
    "sdc": [
      "constraints/ubc_branch.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
