# LAYOUT INPUTS
# NETLIST, SDC and BUILD_DIR (this flow's output folder) come from the including Makefile, as do SKY130_SRAMS and
# MACRO_LIBS (the SRAMs' run-time Liberty). PNR, PNR_THREADS and PNR_HOOKS (the tool's own options, read by the
# stages) come from tools/tools.mk.
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_LEF_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CELL_LIB_SLOW ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_TYPICAL ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_LIB_FAST ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_TYPICAL ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_FAST ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
MACRO_LEFS ?= $(foreach macro,$(SKY130_SRAMS),$(BUILD_DIR)/views/$(macro).lef)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)
LAYOUT_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIBS)
LAYOUT_LIBS_TYPICAL = $(CELL_LIB_TYPICAL) $(MACRO_LIBS)
LAYOUT_LIBS_FAST = $(CELL_LIB_FAST) $(MACRO_LIBS)

# The GDS takes the cells' and SRAMs' layouts from the PDK, and the layer map from the platform's technology file.
CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS ?= $(foreach macro,$(SKY130_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
GDS_TECH ?= $(PLATFORM_DIR)/sky130hd.lyt

FLOW_LIB = $(wildcard flow/lib/*.tcl) flow/cfr/settings.tcl
LAYOUT_ENV = NETLIST='$(NETLIST)' SDC='$(SDC)' BUILD_DIR='$(BUILD_DIR)' PNR_THREADS='$(PNR_THREADS)' \
    LAYOUT_LEFS='$(LAYOUT_LEFS)' LAYOUT_LIBS='$(LAYOUT_LIBS)' LAYOUT_LIBS_TYPICAL='$(LAYOUT_LIBS_TYPICAL)' \
    LAYOUT_LIBS_FAST='$(LAYOUT_LIBS_FAST)' RC_RULES='$(RC_RULES)' RC_RULES_TYPICAL='$(RC_RULES_TYPICAL)' \
    RC_RULES_FAST='$(RC_RULES_FAST)' LAYOUT_HOOKS='$(PNR_HOOKS)'
LAYOUT_INPUTS = $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(CELL_LIB_TYPICAL) \
    $(CELL_LIB_FAST) $(RC_RULES) $(RC_RULES_TYPICAL) $(RC_RULES_FAST) $(FLOW_LIB) $(PNR_HOOKS)

# stage NAME: runs flow/cfr/NAME.tcl, its log in BUILD_DIR
define run_stage
	mkdir -p $(BUILD_DIR)/reports
	$(LAYOUT_ENV) $(PNR) flow/cfr/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	grep -h '^$(1):' $(BUILD_DIR)/$(1).log
endef

# stage_stamp NAME, INPUTS: the stage's stamp, rewritten only when the content of its inputs, its script, the flow
# library, the constraints or the kit views changes, so that a stage that reruns with the same result stops there
define stage_stamp
$(BUILD_DIR)/$(1).stamp: FORCE $(2) flow/cfr/$(1).tcl $(LAYOUT_INPUTS)
	@$$(STAMP) $$@ $(2) flow/cfr/$(1).tcl $(LAYOUT_INPUTS)
endef

.PHONY: floorplan gplace place cts route eco final gds regions layout-picture check-floorplan
floorplan: $(BUILD_DIR)/floorplan.odb
gplace: $(BUILD_DIR)/gplace.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds
gds: $(BUILD_DIR)/final.gds
regions: $(BUILD_DIR)/reports/regions_gplace.txt $(BUILD_DIR)/reports/regions_place.txt
layout-picture: $(BUILD_DIR)/place.png $(BUILD_DIR)/final.png

# MACRO VIEWS
# The SRAM LEFs state no gate area on their inputs, so antenna checks would pass nets that break the rule. The
# run-time copy gives each input the gate area of a small cell input, which antenna repair then protects.
$(BUILD_DIR)/views/%.lef: $(SRAM_LEF_DIR)/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# STAGES
# A make of the views of another layout (VIEWS_ONLY, flow/eco1.mk and flow/r12.mk) takes that layout's final files as
# they are.
ifndef VIEWS_ONLY
# Each stage reads the database of the one before and saves its own.
$(eval $(call stage_stamp,floorplan,$(NETLIST) flow/cfr/pins.tcl))
$(eval $(call stage_stamp,gplace,$(BUILD_DIR)/floorplan.odb))
$(eval $(call stage_stamp,place,$(BUILD_DIR)/gplace.odb))
$(eval $(call stage_stamp,cts,$(BUILD_DIR)/place.odb))
$(eval $(call stage_stamp,route,$(BUILD_DIR)/cts.odb))
$(eval $(call stage_stamp,eco,$(BUILD_DIR)/route.odb))
$(eval $(call stage_stamp,final,$(BUILD_DIR)/eco.odb))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

$(BUILD_DIR)/gplace.odb: $(BUILD_DIR)/gplace.stamp
	$(call run_stage,gplace)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(call run_stage,place)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run_stage,cts)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(call run_stage,route)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(call run_stage,eco)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(call run_stage,final)

# Each stage writes these beside its database.
$(BUILD_DIR)/gplace.def $(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/gplace.odb ;
$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb ;
$(BUILD_DIR)/route.def $(BUILD_DIR)/route_slow.spef $(BUILD_DIR)/route_fast.spef: $(BUILD_DIR)/route.odb ;
$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb ;

# GDS
# Cells and SRAMs come from their own GDS by name, and the block's wires, vias and pins from the final DEF.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/merge_gds.py $(CELL_GDS) $(MACRO_GDS) $(GDS_TECH)
	$(KLAYOUT) -zz -rd design=$< -rd lefs='$(LAYOUT_LEFS)' -rd gds='$(CELL_GDS) $(MACRO_GDS)' -rd tech=$(GDS_TECH) \
	    -rd out=$@ -r scripts/merge_gds.py > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(BUILD_DIR)/gds.log
endif

# REPORTS AND CHECKS
# The region budget holds at the first placement, before repair; the second report shows what repair added.
$(BUILD_DIR)/reports/regions_%.txt: $(BUILD_DIR)/%.odb scripts/region_util.py
	$(PYTHON) scripts/region_util.py --def $(BUILD_DIR)/$*.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --settings flow/cfr/settings.tcl > $@.tmp
	mv $@.tmp $@
	cat $@

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(KLAYOUT) -zz -rd layout=$< -rd lefs='$(LAYOUT_LEFS)' -rd png=$@ \
	    -r scripts/layout_picture.py

check-floorplan: $(BUILD_DIR)/place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --util-def $(BUILD_DIR)/gplace.def \
	    --chains $(BUILD_DIR)/scan_chains.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --settings flow/cfr/settings.tcl

# CI AND SIGN-OFF
# CI takes the layout to its final views and proves their netlist equal to the RTL. Sign-off and the project's own
# checks read the final DEF, netlist and GDS.
EARLY_INPUT = $(BUILD_DIR)/place.def
CI_LAYOUT = final check-floorplan
SIGNOFF_LAYOUT = final
cfr_EQUIV_NETLIST = $(BUILD_DIR)/final.v
CHECK_STAGE = final
CHECK_NETLIST = $(BUILD_DIR)/final.v

include flow/handoff.mk
