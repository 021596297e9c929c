rtl/kit/ihp/model/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/kit/ihp/model/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/kit/ihp/model/sg13g2_slgcp_1.v
rtl/kit/ihp/model/sg13g2_dfrbpq_1.v
rtl/kit/ihp/model/sg13g2_mux2_1.v
