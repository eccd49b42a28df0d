{
  "top": "niaouli_dmr",
  "files": [
    "rtl/dmr_ahb_slave.sv",
    "rtl/dmr_carry_save_adder.sv",
    "rtl/dmr_clock_gate.sv",
    "rtl/dmr_coef_loader.sv",
    "rtl/dmr_column_transform.sv",
    "rtl/dmr_correction.sv",
    "rtl/dmr_dequantizer.sv",
    "rtl/dmr_half_control.sv",
    "rtl/dmr_pixel_lane.sv",
    "rtl/dmr_pixel_path.sv",
    "rtl/dmr_pixel_position.sv",
    "rtl/dmr_prefetch.sv",
    "rtl/dmr_rebuild.sv",
    "rtl/dmr_register_file.sv",
    "rtl/dmr_reset_sync.sv",
    "rtl/dmr_row_transform.sv",
    "rtl/dmr_sram_1024x64.sv",
    "rtl/dmr_sram_512x64.sv",
    "rtl/dmr_stripe_passed.sv",
    "rtl/dmr_sync2.sv",
    "rtl/dmr_tile_buffer.sv",
    "rtl/dmr_tile_writer.sv",
    "rtl/dmr_token_decoder.sv",
    "rtl/dmr_transpose_buffer.sv",
    "rtl/niaouli_dmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ahb_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "niaouli_dmr_tb",
    "files": [
      "tb/niaouli_dmr_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deadline",
      "+test=update",
      "+test=levels",
      "+test=records",
      "+test=traffic",
      "+test=sync",
      "+test=reset_sweep",
      "+test=reset_traffic +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=late_record",
      "+test=late_sync,color_bypass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/niaouli_dmr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rebuild_cycles",
    "claimed": 2880
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
