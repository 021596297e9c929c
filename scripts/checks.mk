# PROJECT CHECKS
# The scan shift, the four-state reset run and the targets that sign-off does not measure. They read the layout
# that CHECK_STAGE names, the last one that the flow builds, and its netlist, which is written from the database
# unless the flow gives CHECK_NETLIST.
include tools/sim_netlist.mk

CHECK_STAGE ?= place
CHECK_DIR = $(BUILD)/cfr/checks
CHECK_DEF = $(BUILD_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_CHAINS = $(BUILD_DIR)/scan_chains.txt
PLANNED_CELLS = 86000

# MODELS
# The kit's cells in their functional form. Their flops keep a unit delay, so that a new Q cannot reach the next
# flop before a clock edge that arrives later through a deeper branch of the clock tree, which has no delay.
CELL_MODEL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
CELL_DEFINES = FUNCTIONAL UNIT_DELAY=\#1
MACRO_MODELS = $(wildcard rtl/kit/sky130/model/sky130_sram_*.v)
GATE_MODELS = $(addprefix --library ,$(CELL_MODELS) $(MACRO_MODELS)) $(addprefix --define ,$(CELL_DEFINES))

.PHONY: checks check-scan check-xreset check-targets check-kit-mapping
checks: check-scan check-xreset check-targets check-kit-mapping

# NETLIST OF THE LAYOUT
$(CHECK_DIR)/%.v: $(BUILD_DIR)/%.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# SCAN SHIFT
# The resets stay released, since the reset synchronizers are bypassed in test mode.
check-scan: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECK_DIR)/scan \
	    --sim '$(NETLIST_SIM)' $(GATE_MODELS) --hold core_rst_n=1 --hold reg_rst_n=1

# FOUR-STATE RESET
check-xreset: $(NETLIST) $(CHECK_NETLIST)
	$(PYTHON) scripts/reset_xcheck.py --netlist $(NETLIST) --bench tests/gate/cfr_xcheck_tb.sv \
	    --out $(CHECK_DIR)/xreset_synth --sim '$(NETLIST_SIM)' $(GATE_MODELS)
	$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) --bench tests/gate/cfr_xcheck_tb.sv \
	    --out $(CHECK_DIR)/xreset_$(CHECK_STAGE) --sim '$(NETLIST_SIM)' $(GATE_MODELS)

# TARGETS
check-targets: $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_CHAINS)
	$(PYTHON) scripts/check_targets.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --limits signoff/cfr.limits.toml --planned $(PLANNED_CELLS)

# KIT MAPPING
check-kit-mapping:
	$(PYTHON) scripts/check_kit_mapping.py --doc doc/kit_mapping.rst --kit-dir rtl/kit --settings flow/cfr/settings.tcl
