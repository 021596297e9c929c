{
  "top": "cfr",
  "files": [
    "rtl/kit/ihp/cfr_sync.sv",
    "rtl/kit/ihp/cfr_reset_sync.sv",
    "rtl/kit/ihp/cfr_clock_gate.sv",
    "rtl/kit/ihp/cfr_sram_512x32.sv",
    "rtl/kit/ihp/cfr_sram_256x32.sv",
    "rtl/cfr_capture_pipe.sv",
    "rtl/cfr_sum_tree.sv",
    "rtl/cfr_square_sum.sv",
    "rtl/cfr_magnitude.sv",
    "rtl/cfr_booth_recode.sv",
    "rtl/cfr_product_sum.sv",
    "rtl/cfr_rsqrt.sv",
    "rtl/cfr_clip.sv",
    "rtl/cfr_input.sv",
    "rtl/cfr_output.sv",
    "rtl/cfr_counter.sv",
    "rtl/cfr_register_file.sv",
    "rtl/cfr_register_port.sv",
    "rtl/cfr_registers.sv",
    "rtl/cfr_delay.sv",
    "rtl/cfr_allocator.sv",
    "rtl/cfr_generator_sum.sv",
    "rtl/cfr_peak_detector.sv",
    "rtl/cfr_peak_error.sv",
    "rtl/cfr_pulse_generator.sv",
    "rtl/cfr_regrowth_check.sv",
    "rtl/cfr_subtractor.sv",
    "rtl/cfr_stage_lane.sv",
    "rtl/cfr_stage.sv",
    "rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.3006,
      "target_ns": 9.3006
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=table_access",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=pool",
      "+test=saturation",
      "+test=midstream",
      "+test=isolated",
      "+test=phase",
      "+test=clip_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cfr/settings.tcl",
    "sdc": [
      "constraints/cfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
