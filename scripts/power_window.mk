# RELEASE 1.4 OVER THE WINDOW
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

# RELEASE 1.5 OVER THE WHOLE RUN
# Release 1.5's locked limits take power over the window. To set it beside releases 1.2 to 1.4, which were judged
# over the whole workload, its sign-off configuration is written again into build/ with the limits' window line
# left out (sign-off refuses a second value for it), and only the power check runs. The split then reads that run
# and release 1.5's whole sign-off run (make signoff), which must exist.
R15_WHOLE_CONFIG_DIR = $(BUILD)/r15/whole
R15_WHOLE_RUN = $(BUILD)/signoff/cfr_r15.whole
R15_WHOLE_SPLIT_DIR = $(BUILD)/r15/split_whole

.PHONY: r15-power-whole
r15-power-whole: $(R15_WHOLE_SPLIT_DIR)/report.txt

$(R15_WHOLE_CONFIG_DIR)/cfr_r15.toml: signoff/cfr_r15.toml signoff/cfr_r15.limits.toml
	mkdir -p $(@D)
	test "$$(grep -c '^from_ns = ' signoff/cfr_r15.limits.toml)" -eq 1
	grep -v '^from_ns = ' signoff/cfr_r15.limits.toml > $(@D)/limits.toml
	test "$$(grep -c '^include = \["signoff/cfr_r15.limits.toml", ' signoff/cfr_r15.toml)" -eq 1
	sed 's|^include = \["signoff/cfr_r15.limits.toml", |include = ["$(@D)/limits.toml", |' signoff/cfr_r15.toml > $@

$(R15_WHOLE_RUN)/report.json: $(R15_WHOLE_CONFIG_DIR)/cfr_r15.toml
	$(SIGNOFF) run $< --only power --out $(R15_WHOLE_RUN)

$(R15_WHOLE_SPLIT_DIR)/report.txt: $(R15_WHOLE_RUN)/report.json $(BUILD)/signoff/cfr_r15/report.json \
        scripts/power_window.py scripts/power_split.py scripts/netlist.py signoff/cfr_r15.toml
	$(PYTHON) scripts/power_window.py --whole $(R15_WHOLE_RUN) --window $(BUILD)/signoff/cfr_r15 \
	    --netlist $(BUILD)/cfr_r15/pnr/final.v --liberty $(R15_SPLIT_LIBS) --config signoff/cfr_r15.toml --out $@
