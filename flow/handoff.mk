# HAND-OFF VIEWS
# GDS, LEF, netlists, a timing view per mode and corner, SPEF per corner and the SDC of each mode, for the chip's
# integration, all from the final layout. BUILD_DIR, SDC and SKY130_SRAMS come from the Makefile, LAYOUT_ENV,
# LAYOUT_INPUTS and FLOW_LIB from flow/layout.mk.
HANDOFF_DIR = $(dir $(BUILD_DIR))handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
# ns between a view's port arc and the block's own timing; the integration notes give the reason
HANDOFF_TOLERANCE = 0.025

# Views take the name of their cell library's corner (ss_100C_1v60 for slow).
corner_name = $(lastword $(subst __, ,$(basename $(notdir $(1)))))
HANDOFF_PVT_slow = $(call corner_name,$(CELL_LIB_SLOW))
HANDOFF_PVT_typical = $(call corner_name,$(CELL_LIB_TYPICAL))
HANDOFF_PVT_fast = $(call corner_name,$(CELL_LIB_FAST))
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    cfr_$(mode)_$(HANDOFF_PVT_$(corner))))

# The mode SDCs and the file they share. What they source by a full path is installed on the machine.
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(dir $(SDC))cfr_$(mode).sdc) $(dir $(SDC))cfr_common.sdc

HANDOFF_ABSTRACT = $(addprefix $(HANDOFF_DIR)/,cfr.lef cfr.v cfr_physical.v cfr_lvs.v)
HANDOFF_FILES = $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/cfr.gds $(HANDOFF_DIR)/cfr_scan_chains.txt \
    $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_DIR)/$(view).lib $(HANDOFF_DIR)/$(view).ports) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cfr_$(corner).spef) \
    $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SDCS)))

CHECK_VIEWS = $(PYTHON) scripts/check_views.py --folder $(HANDOFF_DIR) --def $(BUILD_DIR)/final.def \
    --sources signoff/cfr_power.toml --constraints $(dir $(SDC)) --modes $(HANDOFF_MODES) \
    --corners $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_PVT_$(corner))) --srams $(SKY130_SRAMS) \
    --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_CHECK_FLAGS)

# The check runs last, so a view that does not hold to the layout fails the target.
.PHONY: handoff handoff-report
handoff: $(HANDOFF_FILES) $(BUILD_DIR)/final.def scripts/check_views.py
	$(CHECK_VIEWS)

handoff-report: $(HANDOFF_FILES) $(BUILD_DIR)/final.def scripts/check_views.py
	$(CHECK_VIEWS) --report

# ABSTRACT AND NETLISTS
$(HANDOFF_ABSTRACT) &: $(BUILD_DIR)/final.odb flow/cfr/handoff.tcl $(FLOW_LIB)
	mkdir -p $(HANDOFF_DIR)
	$(LAYOUT_ENV) HANDOFF_VIEW=abstract HANDOFF_LEF=$(HANDOFF_DIR)/cfr.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/cfr.v \
	    HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/cfr_physical.v HANDOFF_LVS_NETLIST=$(HANDOFF_DIR)/cfr_lvs.v \
	    $(PNR) flow/cfr/handoff.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	grep -h '^handoff:' $(HANDOFF_DIR)/abstract.log

# TIMING VIEWS
# handoff_timing MODE, CORNER: the view and its port report, written in a session of their own
define handoff_timing
$(HANDOFF_DIR)/cfr_$(1)_$(HANDOFF_PVT_$(2)).lib $(HANDOFF_DIR)/cfr_$(1)_$(HANDOFF_PVT_$(2)).ports &: \
        $(BUILD_DIR)/final.odb $(BUILD_DIR)/final_$(2).spef flow/cfr/handoff.tcl $(LAYOUT_INPUTS)
	mkdir -p $(HANDOFF_DIR)
	$(LAYOUT_ENV) HANDOFF_VIEW=timing HANDOFF_CORNER=$(2) HANDOFF_SDC=$(dir $(SDC))cfr_$(1).sdc \
	    HANDOFF_LIB=$(HANDOFF_DIR)/cfr_$(1)_$(HANDOFF_PVT_$(2)).lib \
	    HANDOFF_PORTS=$(HANDOFF_DIR)/cfr_$(1)_$(HANDOFF_PVT_$(2)).ports \
	    $(PNR) flow/cfr/handoff.tcl > $(HANDOFF_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)_$(2).log; exit 1; }
	grep -h '^handoff:' $(HANDOFF_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_timing,$(mode),$(corner)))))

# COPIES
# The final stage writes each corner's SPEF beside its database.
$(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/final_$(corner).spef): $(BUILD_DIR)/final.odb ;

$(HANDOFF_DIR)/cfr_%.spef: $(BUILD_DIR)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cfr.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cfr_scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

$(foreach file,$(HANDOFF_SDCS),$(eval $(HANDOFF_DIR)/$(notdir $(file)): $(file) ; \
    mkdir -p $$(@D) && cp $$< $$@))
