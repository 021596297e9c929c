# CLOCK TRUNK
# The routed core_clk trunk of release 1.2 against the path, layers and rule that its floorplan stage planned.
.PHONY: r12-check-trunk r13-check-trunk r15-check-trunk
r12-check-trunk: $(R12_DIR)/final.def $(R12_DIR)/clock_trunk.txt scripts/check_trunk.py $(OWN_PENDING)
	$(PYTHON) scripts/check_trunk.py --def $(R12_DIR)/final.def --trunk $(R12_DIR)/clock_trunk.txt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --listed $(OWN_PENDING)

r13-check-trunk: $(R13_DIR)/final.def $(R13_DIR)/clock_trunk.txt scripts/check_trunk.py $(OWN_PENDING)
	$(PYTHON) scripts/check_trunk.py --def $(R13_DIR)/final.def --trunk $(R13_DIR)/clock_trunk.txt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --listed $(OWN_PENDING) --listed-prefix r13-trunk:

r15-check-trunk: $(R15_DIR)/final.def $(R15_DIR)/clock_trunk.txt scripts/check_trunk.py $(OWN_PENDING)
	$(PYTHON) scripts/check_trunk.py --def $(R15_DIR)/final.def --trunk $(R15_DIR)/clock_trunk.txt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --listed $(OWN_PENDING) --listed-prefix r15-trunk:
