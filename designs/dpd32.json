{
  "top": "dpd32",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd32.sv",
    "rtl/dpd_adapt.sv",
    "rtl/dpd_amp_index.sv",
    "rtl/dpd_async_fifo.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_cmul.sv",
    "rtl/dpd_conj_mul.sv",
    "rtl/dpd_control.sv",
    "rtl/dpd_core.sv",
    "rtl/dpd_csa_tree.sv",
    "rtl/dpd_divider.sv",
    "rtl/dpd_droop.sv",
    "rtl/dpd_interp.sv",
    "rtl/dpd_mem_access.sv",
    "rtl/dpd_mul_add.sv",
    "rtl/dpd_predistort.sv",
    "rtl/dpd_queue_flush.sv",
    "rtl/dpd_recip_scale.sv",
    "rtl/dpd_regfile.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_resp_handshake.sv",
    "rtl/dpd_ring.sv",
    "rtl/dpd_ring_bridge.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_sram_1p.sv",
    "rtl/dpd_sram_2p.sv",
    "rtl/dpd_step.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_table_bank.sv",
    "rtl/dpd_tbus_stage.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb_pkg.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pulse_train",
      "+test=idle",
      "+test=constant",
      "+test=last_bin",
      "+test=short_after_long",
      "+test=abort",
      "+test=fb_invalid",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=saturation",
      "+test=busy_broadcast",
      "+test=shadow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "drive_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
