include = ["signoff/cfr.limits.toml", "signoff/cfr_power.toml"]
design = "designs/cfr.json"
# about 100,000 placed cells: every tool gets twice its usual time
patience = 2

[files]
synth = "build/cfr/synth/cfr.v"
def = "build/cfr/pnr/final.def"
gds = "build/cfr/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The functional SDC gives the test ports a quarter of each clock, since stitched chains reach the scan flops'
# scan inputs, whose check no case analysis removes.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cfr/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["rtl/kit/sky130/model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cfr/pnr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["rtl/kit/sky130/model/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# FEED POINTS
# signoff/cfr_power.toml is the floorplan stage's list of the met5 strap ends, copied in; it must equal the one that
# the flow writes for this outline.
[[rebuilt]]
committed = "signoff/cfr_power.toml"
built = "build/cfr/pnr/power_sources.toml"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_port.request", "u_registers.u_file.acknowledge"]
reason = "request and acknowledge flags of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_port.hold_address", "u_registers.u_port.hold_data", "u_registers.u_port.hold_write"]
reason = "address, data and write flag held from acceptance on; the core side uses them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_file.read_data"]
reason = "read data held from the acknowledge on; the register side takes it at the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-flop synchronizer in each domain; reg_rst_n also enters core_clk through a two-flop synchronizer as the handshake's synchronous clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "a scan test holds both resets high while test_mode bypasses their synchronizers, so neither changes while the shift clocks run (integration notes, Scan)"
