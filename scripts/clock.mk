# CLOCK FIGURES
# The clock tree of one layout at each corner and mode, read from its final database and that corner's SPEF.
# CLOCK_LAYOUT_DIR holds the layout's final files and CLOCK_FIGURES_DIR takes the figures. Each layout's target
# below runs a make of its own with both set.
# Both layouts are judged by release 1.2's regions, whose macros stand where release 1.0's do.
CLOCK_REGIONS ?= $(R12_DIR)/clock_regions.txt
CLOCK_SDC_func = constraints/cfr_func.sdc
CLOCK_SDC_shift = constraints/cfr_shift.sdc
CLOCK_LIBS_slow = $(LAYOUT_LIBS)
CLOCK_LIBS_typical = $(LAYOUT_LIBS_TYPICAL)
CLOCK_LIBS_fast = $(LAYOUT_LIBS_FAST)

# Register clock pins are held to sign-off's limit at the typical and fast corners and at the slow one to the tree's
# aim (0.20 ns in release 1.2's settings) with 5% for what detailed routing adds. Every other pin of the tree is held
# to the cells' own limit, 1.5 ns on each clock buffer's and gate's input.
CLOCK_SLEW_AIM = 0.210
CLOCK_SLEW_LIMIT = 0.150
CLOCK_TREE_SLEW_LIMIT = 1.5
CLOCK_SLEW_slow = $(CLOCK_SLEW_AIM)
CLOCK_SLEW_typical = $(CLOCK_SLEW_LIMIT)
CLOCK_SLEW_fast = $(CLOCK_SLEW_LIMIT)

CLOCK_CORNERS = slow typical fast
CLOCK_MODES = func shift
CLOCK_RUNS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
    $(CLOCK_FIGURES_DIR)/$(corner)_$(mode).json))

# The figures' stem is CORNER_MODE.
clock_corner = $(firstword $(subst _, ,$*))
clock_mode = $(lastword $(subst _, ,$*))

ifdef CLOCK_FIGURES_DIR
$(CLOCK_FIGURES_DIR)/%.json: $(CLOCK_LAYOUT_DIR)/final.odb $(foreach corner,$(CLOCK_CORNERS),\
        $(CLOCK_LAYOUT_DIR)/final_$(corner).spef) scripts/clock_figures.tcl $(CLOCK_REGIONS) \
        $(wildcard constraints/*.sdc) $(sort $(LAYOUT_LIBS) $(LAYOUT_LIBS_TYPICAL) $(LAYOUT_LIBS_FAST))
	mkdir -p $(@D)
	CLOCK_DB=$(CLOCK_LAYOUT_DIR)/final.odb CLOCK_SPEF=$(CLOCK_LAYOUT_DIR)/final_$(clock_corner).spef \
	    CLOCK_CORNER=$(clock_corner) CLOCK_LIBS='$(CLOCK_LIBS_$(clock_corner))' CLOCK_SDC=$(CLOCK_SDC_$(clock_mode)) \
	    CLOCK_MODE=$(clock_mode) CLOCK_REGIONS=$(CLOCK_REGIONS) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_$(clock_corner)) \
	    CLOCK_OUT=$@ $(PNR) scripts/clock_figures.tcl > $(@:.json=.log) 2>&1 || { tail -20 $(@:.json=.log); exit 1; }
	grep -h '^clock_figures: $(clock_corner) $(clock_mode),' $(@:.json=.log)
endif

# The report goes beside the figures. CLOCK_TARGETS gives the targets that fail the make when missed.
.PHONY: clock-figures clock-report
clock-figures: $(CLOCK_RUNS)

clock-report: $(CLOCK_RUNS) scripts/clock_targets.py
	$(PYTHON) scripts/clock_targets.py $(CLOCK_RUNS) --report $(CLOCK_TARGETS) > $(CLOCK_FIGURES_DIR)/report.txt; \
	    status=$$?; cat $(CLOCK_FIGURES_DIR)/report.txt; exit $$status

# LAYOUTS
# Release 1.1 is reported as it is. Release 1.2 is held to the targets of its clock distribution, clock power
# included once sign-off has measured it.
R12_POWER_REPORT ?= $(BUILD)/signoff/cfr_r12/report.json
R12_CLOCK_TARGETS = --max-levels 12 --max-insertion 3.8 --max-skew 0.35 --max-branch-offset 0.10 \
    --max-clock-offset 0.35 --slow-slew-aim $(CLOCK_SLEW_AIM) --slew-limit $(CLOCK_SLEW_LIMIT) \
    --tree-slew-limit $(CLOCK_TREE_SLEW_LIMIT) --power-report $(R12_POWER_REPORT) --max-clock-power 38.0 --listed $(OWN_PENDING)

# Release 1.3 is held to the same targets, and every pin of its tree, trunk and gates included, to 0.30 ns at the
# slow corner. Its misses are listed under their own prefix.
R13_POWER_REPORT ?= $(BUILD)/signoff/cfr_r13/report.json
R13_TREE_SLEW_LIMIT = 0.30
R13_CLOCK_TARGETS = --max-levels 12 --max-insertion 3.8 --max-skew 0.35 --max-branch-offset 0.10 \
    --max-clock-offset 0.35 --slow-slew-aim $(CLOCK_SLEW_AIM) --slew-limit $(CLOCK_SLEW_LIMIT) \
    --tree-slew-limit $(R13_TREE_SLEW_LIMIT) --power-report $(R13_POWER_REPORT) --max-clock-power 38.0 \
    --listed $(OWN_PENDING) --listed-prefix r13-clock:

# Release 1.5 is held to the same targets. Its clock power is taken over the workload's stretch in which both stages
# run, as its sign-off takes the total.
R15_POWER_REPORT ?= $(BUILD)/signoff/cfr_r15/report.json
R15_CLOCK_TARGETS = --max-levels 12 --max-insertion 3.8 --max-skew 0.35 --max-branch-offset 0.10 \
    --max-clock-offset 0.35 --slow-slew-aim $(CLOCK_SLEW_AIM) --slew-limit $(CLOCK_SLEW_LIMIT) \
    --tree-slew-limit $(R13_TREE_SLEW_LIMIT) --power-report $(R15_POWER_REPORT) --max-clock-power 38.0 \
    --listed $(OWN_PENDING) --listed-prefix r15-clock:

.PHONY: eco1-clock r12-clock r13-clock r15-clock
eco1-clock:
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT_DIR=$(ECO1_DIR) CLOCK_FIGURES_DIR=$(BUILD)/cfr_eco1/clock

r12-clock:
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT_DIR=$(R12_DIR) CLOCK_FIGURES_DIR=$(BUILD)/cfr_r12/clock \
	    CLOCK_TARGETS='$(R12_CLOCK_TARGETS)'

r13-clock:
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT_DIR=$(R13_DIR) CLOCK_FIGURES_DIR=$(BUILD)/cfr_r13/clock \
	    CLOCK_REGIONS=$(R13_DIR)/clock_regions.txt CLOCK_TARGETS='$(R13_CLOCK_TARGETS)'

r15-clock:
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT_DIR=$(R15_DIR) CLOCK_FIGURES_DIR=$(BUILD)/cfr_r15/clock \
	    CLOCK_REGIONS=$(R15_DIR)/clock_regions.txt CLOCK_TARGETS='$(R15_CLOCK_TARGETS)'
