# LAYOUT INPUTS
# NETLIST, SDC and BUILD_DIR (this flow's output folder) come from the including Makefile, as do SKY130_SRAMS and
# MACRO_LIBS (the SRAMs' run-time Liberty). PNR and PNR_THREADS come from tools/tools.mk.
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_LEF_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
CELL_LIB_SLOW ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RC_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
MACRO_LEFS ?= $(foreach macro,$(SKY130_SRAMS),$(BUILD_DIR)/views/$(macro).lef)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)
LAYOUT_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIBS)

FLOW_LIB = $(wildcard flow/lib/*.tcl) flow/cfr/settings.tcl
LAYOUT_ENV = NETLIST='$(NETLIST)' SDC='$(SDC)' BUILD_DIR='$(BUILD_DIR)' PNR_THREADS='$(PNR_THREADS)' \
    LAYOUT_LEFS='$(LAYOUT_LEFS)' LAYOUT_LIBS='$(LAYOUT_LIBS)' RC_RULES='$(RC_RULES)'

# stage NAME: runs flow/cfr/NAME.tcl, its log in BUILD_DIR
define run_stage
	mkdir -p $(BUILD_DIR)/reports
	$(LAYOUT_ENV) $(PNR) flow/cfr/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	grep -h '^$(1):' $(BUILD_DIR)/$(1).log
endef

.PHONY: floorplan gplace place regions layout-picture check-floorplan
floorplan: $(BUILD_DIR)/floorplan.odb
gplace: $(BUILD_DIR)/gplace.odb
place: $(BUILD_DIR)/place.odb
regions: $(BUILD_DIR)/reports/regions_gplace.txt $(BUILD_DIR)/reports/regions_place.txt
layout-picture: $(BUILD_DIR)/place.png

# MACRO VIEWS
# The SRAM LEFs state no gate area on their inputs, so antenna checks would pass nets that break the rule. The
# run-time copy gives each input the gate area of a small cell input, which antenna repair then protects.
$(BUILD_DIR)/views/%.lef: $(SRAM_LEF_DIR)/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# STAGES
$(BUILD_DIR)/floorplan.odb: $(NETLIST) $(wildcard $(dir $(SDC))*.sdc) $(MACRO_LEFS) $(MACRO_LIBS) \
        flow/cfr/floorplan.tcl flow/cfr/pins.tcl $(FLOW_LIB)
	$(call run_stage,floorplan)

$(BUILD_DIR)/gplace.odb: $(BUILD_DIR)/floorplan.odb flow/cfr/gplace.tcl $(FLOW_LIB)
	$(call run_stage,gplace)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/gplace.odb flow/cfr/place.tcl $(FLOW_LIB)
	$(call run_stage,place)

# Each stage writes these beside its database.
$(BUILD_DIR)/gplace.def $(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/gplace.odb ;
$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb ;

# REPORTS AND CHECKS
# The region budget holds at the first placement, before repair; the second report shows what repair added.
$(BUILD_DIR)/reports/regions_%.txt: $(BUILD_DIR)/%.odb scripts/region_util.py
	$(PYTHON) scripts/region_util.py --def $(BUILD_DIR)/$*.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --settings flow/cfr/settings.tcl > $@.tmp
	mv $@.tmp $@
	cat $@

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(KLAYOUT) -zz -rd layout=$(BUILD_DIR)/place.def -rd lefs='$(LAYOUT_LEFS)' -rd png=$@ \
	    -r scripts/layout_picture.py

check-floorplan: $(BUILD_DIR)/place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --util-def $(BUILD_DIR)/gplace.def \
	    --chains $(BUILD_DIR)/scan_chains.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --settings flow/cfr/settings.tcl

EARLY_INPUT = $(BUILD_DIR)/place.def
