# Faults of the release 1.5 RTL change, each applied alone to the patched copy. The text to find must stand exactly
# once in the patched file, on a line that eco/r15/rtl.patch adds unless the entry says line = "existing". Every added
# line that uses a name declared by the patch must be changed by some entry, so this list is rewritten with the patch.
# A fault in a kit wrapper runs on the bench of that kit.

[[mutant]]
name = "hold gate enable tied low"
file = "rtl/cfr_register_port.sv"
find = ".enable      (accept),"
replace = ".enable      (1'b0),"

[[mutant]]
name = "hold gate enable tied high"
file = "rtl/cfr_register_port.sv"
find = ".enable      (accept),"
replace = ".enable      (1'b1),"

[[mutant]]
name = "hold gate on respond"
file = "rtl/cfr_register_port.sv"
find = ".enable      (accept),"
replace = ".enable      (respond),"

[[mutant]]
name = "read-data gate enable tied low"
file = "rtl/cfr_register_port.sv"
find = ".enable      (respond),"
replace = ".enable      (1'b0),"

[[mutant]]
name = "read-data gate enable tied high"
file = "rtl/cfr_register_port.sv"
find = ".enable      (respond),"
replace = ".enable      (1'b1),"

[[mutant]]
name = "read-data gate on accept"
file = "rtl/cfr_register_port.sv"
find = ".enable      (respond),"
replace = ".enable      (accept),"

[[mutant]]
name = "hold gate test enable tied low"
file = "rtl/cfr_register_port.sv"
find = """    .enable      (accept),
    .test_enable (scan_en),"""
replace = """    .enable      (accept),
    .test_enable (1'b0),"""

[[mutant]]
name = "hold gate test enable tied high"
file = "rtl/cfr_register_port.sv"
find = """    .enable      (accept),
    .test_enable (scan_en),"""
replace = """    .enable      (accept),
    .test_enable (1'b1),"""

[[mutant]]
name = "read-data gate test enable tied low"
file = "rtl/cfr_register_port.sv"
find = """    .enable      (respond),
    .test_enable (scan_en),"""
replace = """    .enable      (respond),
    .test_enable (1'b0),"""

[[mutant]]
name = "read-data gate test enable tied high"
file = "rtl/cfr_register_port.sv"
find = """    .enable      (respond),
    .test_enable (scan_en),"""
replace = """    .enable      (respond),
    .test_enable (1'b1),"""

[[mutant]]
name = "hold gate output left open"
file = "rtl/cfr_register_port.sv"
find = ".gated_clk   (hold_clk)"
replace = ".gated_clk   ()"

[[mutant]]
name = "read-data gate output left open"
file = "rtl/cfr_register_port.sv"
find = ".gated_clk   (rdata_clk)"
replace = ".gated_clk   ()"

[[mutant]]
name = "holding registers on the free clock"
file = "rtl/cfr_register_port.sv"
find = "always_ff @(posedge hold_clk)"
replace = "always_ff @(posedge clk)"

[[mutant]]
name = "read data on the free clock"
file = "rtl/cfr_register_port.sv"
find = "always_ff @(posedge rdata_clk or negedge rst_n)"
replace = "always_ff @(posedge clk or negedge rst_n)"

[[mutant]]
name = "register port scan_en tied low"
file = "rtl/cfr_registers.sv"
find = ".scan_en      (scan_en),"
replace = ".scan_en      (1'b0),"

[[mutant]]
name = "register port scan_en tied high"
file = "rtl/cfr_registers.sv"
find = ".scan_en      (scan_en),"
replace = ".scan_en      (1'b1),"

[[mutant]]
name = "table scan_en tied low"
file = "rtl/cfr_stage.sv"
find = "      .scan_en            (scan_en),"
replace = "      .scan_en            (1'b0),"

[[mutant]]
name = "table scan_en tied high"
file = "rtl/cfr_stage.sv"
find = "      .scan_en            (scan_en),"
replace = "      .scan_en            (1'b1),"

[[mutant]]
name = "port 0 enable without the register-port access"
file = "rtl/cfr_stage.sv"
find = ".port0_enable       (port0_access | lane0_table_enable[g]),"
replace = ".port0_enable       (lane0_table_enable[g]),"
line = "existing"

[[mutant]]
name = "port 0 enable without lane 0's generator"
file = "rtl/cfr_stage.sv"
find = ".port0_enable       (port0_access | lane0_table_enable[g]),"
replace = ".port0_enable       (port0_access),"
line = "existing"

[[mutant]]
name = "port 0 gate enable tied low"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".enable      (port0_enable),"
replace = ".enable      (1'b0),"

[[mutant]]
name = "port 0 gate enable tied high"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".enable      (port0_enable),"
replace = ".enable      (1'b1),"

[[mutant]]
name = "port 1 gate enable tied low"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".enable      (port1_enable),"
replace = ".enable      (1'b0),"

[[mutant]]
name = "port 1 gate enable tied high"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".enable      (port1_enable),"
replace = ".enable      (1'b1),"

[[mutant]]
name = "port 1 gate on port 0's enable"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".enable      (port1_enable),"
replace = ".enable      (port0_enable),"

[[mutant]]
name = "port 0 gate on port 1's enable"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".enable      (port0_enable),"
replace = ".enable      (port1_enable),"

[[mutant]]
name = "port 0 test enable tied low"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = """    .enable      (port0_enable),
    .test_enable (scan_en),"""
replace = """    .enable      (port0_enable),
    .test_enable (1'b0),"""

[[mutant]]
name = "port 0 test enable tied high"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = """    .enable      (port0_enable),
    .test_enable (scan_en),"""
replace = """    .enable      (port0_enable),
    .test_enable (1'b1),"""

[[mutant]]
name = "port 1 test enable tied low"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = """    .enable      (port1_enable),
    .test_enable (scan_en),"""
replace = """    .enable      (port1_enable),
    .test_enable (1'b0),"""

[[mutant]]
name = "port 1 test enable tied high"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = """    .enable      (port1_enable),
    .test_enable (scan_en),"""
replace = """    .enable      (port1_enable),
    .test_enable (1'b1),"""

[[mutant]]
name = "port 0 clock back to the free clock"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".clk0   (port0_clk),"
replace = ".clk0   (clk),"

[[mutant]]
name = "port 1 clock back to the free clock"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".clk1   (port1_clk),"
replace = ".clk1   (clk),"

[[mutant]]
name = "port clocks swapped"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".clk0   (port0_clk),"
replace = ".clk0   (port1_clk),"

[[mutant]]
name = "port 0 gate output left open"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".gated_clk   (port0_clk)"
replace = ".gated_clk   ()"

[[mutant]]
name = "port 1 gate output left open"
file = "rtl/kit/sky130/cfr_sram_256x32.sv"
find = ".gated_clk   (port1_clk)"
replace = ".gated_clk   ()"

[[mutant]]
name = "IHP port 0 gate enable tied high"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = ".enable      (port0_enable),"
replace = ".enable      (1'b1),"

[[mutant]]
name = "IHP port 1 gate enable tied low"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = ".enable      (port1_enable),"
replace = ".enable      (1'b0),"

[[mutant]]
name = "IHP port 1 gate on port 0's enable"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = ".enable      (port1_enable),"
replace = ".enable      (port0_enable),"

[[mutant]]
name = "IHP port 0 test enable tied low"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = """    .enable      (port0_enable),
    .test_enable (scan_en),"""
replace = """    .enable      (port0_enable),
    .test_enable (1'b0),"""

[[mutant]]
name = "IHP port 1 test enable tied high"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = """    .enable      (port1_enable),
    .test_enable (scan_en),"""
replace = """    .enable      (port1_enable),
    .test_enable (1'b1),"""

[[mutant]]
name = "IHP port 0 clock back to the free clock"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = ".A_CLK       (port0_clk),"
replace = ".A_CLK       (clk),"

[[mutant]]
name = "IHP port 1 clock back to the free clock"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = ".B_CLK       (port1_clk),"
replace = ".B_CLK       (clk),"

[[mutant]]
name = "IHP port 0 gate output left open"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = ".gated_clk   (port0_clk)"
replace = ".gated_clk   ()"

[[mutant]]
name = "IHP port 1 gate output left open"
file = "rtl/kit/ihp/cfr_sram_256x32.sv"
find = ".gated_clk   (port1_clk)"
replace = ".gated_clk   ()"
