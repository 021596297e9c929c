rtl/kit/sky130/cfr_sync.sv
rtl/kit/sky130/cfr_reset_sync.sv
rtl/kit/sky130/cfr_clock_gate.sv
rtl/kit/sky130/cfr_sram_512x32.sv
rtl/kit/sky130/cfr_sram_256x32.sv
rtl/cfr_capture_pipe.sv
rtl/cfr_sum_tree.sv
rtl/cfr_square_sum.sv
rtl/cfr_magnitude.sv
rtl/cfr_booth_recode.sv
rtl/cfr_product_sum.sv
rtl/cfr_rsqrt.sv
rtl/cfr_clip.sv
rtl/cfr_input.sv
rtl/cfr_output.sv
rtl/cfr_counter.sv
rtl/cfr_register_file.sv
rtl/cfr_register_port.sv
rtl/cfr_registers.sv
rtl/cfr_delay.sv
rtl/cfr_allocator.sv
rtl/cfr_generator_sum.sv
rtl/cfr_peak_detector.sv
rtl/cfr_peak_error.sv
rtl/cfr_pulse_generator.sv
rtl/cfr_regrowth_check.sv
rtl/cfr_subtractor.sv
rtl/cfr_stage_lane.sv
rtl/cfr_stage.sv
rtl/cfr.sv
