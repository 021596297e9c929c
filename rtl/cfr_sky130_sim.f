rtl/kit/sky130/model/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/kit/sky130/model/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/kit/sky130/model/sky130_fd_sc_hd__sdlclkp_4.v
rtl/kit/sky130/model/sky130_fd_sc_hd__dfrtp_1.v
rtl/kit/sky130/model/sky130_fd_sc_hd__mux2_1.v
