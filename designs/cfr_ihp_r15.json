{
  "top": "cfr",
  "files": [
    "build/r15/src/rtl/kit/ihp/cfr_sync.sv",
    "build/r15/src/rtl/kit/ihp/cfr_reset_sync.sv",
    "build/r15/src/rtl/kit/ihp/cfr_clock_gate.sv",
    "build/r15/src/rtl/kit/ihp/cfr_sram_512x32.sv",
    "build/r15/src/rtl/kit/ihp/cfr_sram_256x32.sv",
    "build/r15/src/rtl/cfr_capture_pipe.sv",
    "build/r15/src/rtl/cfr_sum_tree.sv",
    "build/r15/src/rtl/cfr_square_sum.sv",
    "build/r15/src/rtl/cfr_magnitude.sv",
    "build/r15/src/rtl/cfr_booth_recode.sv",
    "build/r15/src/rtl/cfr_product_sum.sv",
    "build/r15/src/rtl/cfr_rsqrt.sv",
    "build/r15/src/rtl/cfr_clip.sv",
    "build/r15/src/rtl/cfr_input.sv",
    "build/r15/src/rtl/cfr_output.sv",
    "build/r15/src/rtl/cfr_counter.sv",
    "build/r15/src/rtl/cfr_register_file.sv",
    "build/r15/src/rtl/cfr_register_port.sv",
    "build/r15/src/rtl/cfr_registers.sv",
    "build/r15/src/rtl/cfr_delay.sv",
    "build/r15/src/rtl/cfr_allocator.sv",
    "build/r15/src/rtl/cfr_generator_sum.sv",
    "build/r15/src/rtl/cfr_peak_detector.sv",
    "build/r15/src/rtl/cfr_peak_error.sv",
    "build/r15/src/rtl/cfr_pulse_generator.sv",
    "build/r15/src/rtl/cfr_regrowth_check.sv",
    "build/r15/src/rtl/cfr_subtractor.sv",
    "build/r15/src/rtl/cfr_stage_lane.sv",
    "build/r15/src/rtl/cfr_stage.sv",
    "build/r15/src/rtl/cfr.sv"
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
      "build/r15/src/tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r15/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload +cases=build/r15/src/tests/cases",
      "+test=registers,status_bits +cases=build/r15/src/tests/cases",
      "+test=table_access +cases=build/r15/src/tests/cases",
      "+test=reset_core +cases=build/r15/src/tests/cases",
      "+test=reset_reg +cases=build/r15/src/tests/cases",
      "+test=reset_both +cases=build/r15/src/tests/cases",
      "+test=pool,drop_status +cases=build/r15/src/tests/cases",
      "+test=saturation +cases=build/r15/src/tests/cases",
      "+test=midstream +cases=build/r15/src/tests/cases",
      "+test=isolated +cases=build/r15/src/tests/cases",
      "+test=phase +cases=build/r15/src/tests/cases",
      "+test=clip_order +cases=build/r15/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r15/src/model/cfr_model.py",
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
