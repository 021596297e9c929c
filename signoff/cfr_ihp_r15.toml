include = "signoff/cfr_ihp_r15.limits.toml"
design = "designs/cfr_ihp_r15.json"

[vars]
CFR_KIT = "ihp"

[files]
synth = "build/cfr_ihp_r15/synth/cfr.v"

[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]
vars = { CFR_KIT = "ihp" }

# SCAN PORTS IN FUNCTIONAL MODE
# The reference has no scan chains, but the RTL's test ports keep the same quarter-period budget as on sky130.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["rtl/kit/ihp/model/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["rtl/kit/ihp/model/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
