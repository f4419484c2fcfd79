{
  "top": "porgy_vfe",
  "files": [
    "rtl/vfe_pkg.sv",
    "rtl/vfe_ahb_bridge.sv",
    "rtl/vfe_bank.sv",
    "rtl/vfe_bank_accumulator.sv",
    "rtl/vfe_bank_directory.sv",
    "rtl/vfe_bank_divider.sv",
    "rtl/vfe_bank_feature.sv",
    "rtl/vfe_bank_first_set.sv",
    "rtl/vfe_bank_queue.sv",
    "rtl/vfe_clock_gate.sv",
    "rtl/vfe_control.sv",
    "rtl/vfe_drain.sv",
    "rtl/vfe_encoder.sv",
    "rtl/vfe_encoder_features.sv",
    "rtl/vfe_encoder_lane.sv",
    "rtl/vfe_encoder_weights.sv",
    "rtl/vfe_host_if.sv",
    "rtl/vfe_input.sv",
    "rtl/vfe_insert_queue.sv",
    "rtl/vfe_pass2_seq.sv",
    "rtl/vfe_point_store.sv",
    "rtl/vfe_quantizer.sv",
    "rtl/vfe_regs.sv",
    "rtl/vfe_reset_sync.sv",
    "rtl/vfe_response_buffer.sv",
    "rtl/vfe_sram_2048x39.sv",
    "rtl/vfe_sram_256x128.sv",
    "rtl/vfe_sram_256x34.sv",
    "rtl/vfe_sram_64x256.sv",
    "rtl/vfe_sync2.sv",
    "rtl/vfe_xbar.sv",
    "rtl/vfe_xbar_slice.sv",
    "rtl/porgy_vfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "porgy_vfe_tb",
    "files": [
      "tb/vfe_tb_ahb_check.sv",
      "tb/vfe_tb_edge_check.sv",
      "tb/porgy_vfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=workload",
      "+test=small +case=small +gaps=30 +stall=30 +seed=1 +timed=timing",
      "+test=full +case=full",
      "+test=overflow +case=overflow",
      "+test=overflow +case=overflow_late",
      "+test=config +case=config",
      "+test=commit_race +case=config",
      "+test=abort_pair +case=overflow",
      "+test=reset_core +case=config +seed=2",
      "+test=reset_ahb +case=full",
      "+test=reset_both +case=small +seed=3",
      "+test=reset_edge +case=small +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vfe_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "vfe_bank",
    "vfe_encoder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/porgy_vfe/config.mk",
    "sdc": [
      "constraints/porgy_vfe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
