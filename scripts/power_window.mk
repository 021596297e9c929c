# POWER SPLIT OVER THE WINDOW
# Both sign-off power runs of release 1.4 must exist: the whole run from signoff/cfr_r14.toml and the window from
# signoff/cfr_r14_window.toml with --only power. The netlist and Liberty files are read but not listed as inputs,
# so that a newer source never starts a layout or kit rebuild from here.
R15_SPLIT_DIR = $(BUILD)/r15/split
R15_SPLIT_WHOLE = $(BUILD)/signoff/cfr_r14
R15_SPLIT_WINDOW = $(BUILD)/signoff/cfr_r14.window
R15_SPLIT_NETLIST = $(BUILD)/cfr_r14/pnr/final.v
R15_SPLIT_LIBS = $(CELL_LIB_TYPICAL) $(SKY130_SRAM_LIBS)

.PHONY: r15-power-split
r15-power-split: $(R15_SPLIT_DIR)/report.txt

$(R15_SPLIT_DIR)/report.txt: $(R15_SPLIT_WHOLE)/report.json $(R15_SPLIT_WINDOW)/report.json \
        scripts/power_window.py scripts/power_split.py scripts/netlist.py signoff/cfr_r14_window.toml
	$(PYTHON) scripts/power_window.py --whole $(R15_SPLIT_WHOLE) --window $(R15_SPLIT_WINDOW) \
	    --netlist $(R15_SPLIT_NETLIST) --liberty $(R15_SPLIT_LIBS) --config signoff/cfr_r14_window.toml --out $@
