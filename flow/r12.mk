# RELEASE 1.2 LAYOUT
# The release 1.1 netlist laid out again with a clock distribution planned from the floorplan. Stages that release
# 1.2 takes over from release 1.0 run release 1.0's scripts with release 1.2's settings (flow/cfr_r12/stage.tcl).
R12_DIR = $(BUILD)/cfr_r12/pnr
R12_NETLIST = $(ECO1_NETLIST)
R12_ENV = $(LAYOUT_ENV) BUILD_DIR='$(R12_DIR)' NETLIST='$(R12_NETLIST)'
R12_FLOW = flow/cfr_r12/settings.tcl flow/cfr_r12/stage.tcl flow/cfr_r12/clock.tcl flow/cfr/pins.tcl

# r12_stage NAME, INPUTS: the stage's stamp and rule
define r12_stage
$(R12_DIR)/$(1).stamp: FORCE $(2) flow/cfr_r12/$(1).tcl $$(wildcard flow/cfr/$(1).tcl) $(R12_FLOW) $(LAYOUT_INPUTS)
	@mkdir -p $(R12_DIR)
	@$$(STAMP) $$@ $(2) flow/cfr_r12/$(1).tcl $$(wildcard flow/cfr/$(1).tcl) $(R12_FLOW) $(LAYOUT_INPUTS)

$(R12_DIR)/$(1).odb: $(R12_DIR)/$(1).stamp
	mkdir -p $(R12_DIR)/reports
	$(R12_ENV) $(PNR) flow/cfr_r12/$(1).tcl > $(R12_DIR)/$(1).log 2>&1 || { tail -30 $(R12_DIR)/$(1).log; exit 1; }
	grep -h '^$(1):' $(R12_DIR)/$(1).log
endef

$(eval $(call r12_stage,floorplan,$(R12_NETLIST)))
$(eval $(call r12_stage,gplace,$(R12_DIR)/floorplan.odb))
$(eval $(call r12_stage,place,$(R12_DIR)/gplace.odb))
$(eval $(call r12_stage,cts,$(R12_DIR)/place.odb))
$(eval $(call r12_stage,route,$(R12_DIR)/cts.odb))
$(eval $(call r12_stage,recover,$(R12_DIR)/route.odb))
$(eval $(call r12_stage,eco,$(R12_DIR)/recover.odb))
$(eval $(call r12_stage,final,$(R12_DIR)/eco.odb))

$(R12_DIR)/gplace.def $(R12_DIR)/scan_chains.txt: $(R12_DIR)/gplace.odb ;
$(R12_DIR)/place.def: $(R12_DIR)/place.odb ;
$(R12_DIR)/clock_trunk.txt: $(R12_DIR)/floorplan.odb ;
$(R12_DIR)/clock_regions.txt: $(R12_DIR)/cts.odb ;
$(R12_DIR)/final.def $(R12_DIR)/final.v $(foreach corner,slow typical fast,$(R12_DIR)/final_$(corner).spef): \
    $(R12_DIR)/final.odb ;

.PHONY: r12-floorplan r12-place r12-cts r12-route r12-layout r12-final
r12-floorplan: $(R12_DIR)/floorplan.odb
r12-place: $(R12_DIR)/place.odb
r12-cts: $(R12_DIR)/cts.odb
r12-route: $(R12_DIR)/route.odb
r12-layout: $(R12_DIR)/eco.odb
r12-final: $(R12_DIR)/final.odb

# GDS
# Like release 1.1's, the GDS labels the supply pin shapes that the block's abstract gives.
R12_HANDOFF = $(BUILD)/cfr_r12/handoff

$(R12_DIR)/final.gds: $(R12_DIR)/final.def $(R12_HANDOFF)/cfr.lef scripts/merge_gds.py $(CELL_GDS) $(MACRO_GDS) \
        $(GDS_TECH)
	$(KLAYOUT) -zz -rd design=$< -rd lefs='$(LAYOUT_LEFS)' -rd gds='$(CELL_GDS) $(MACRO_GDS)' -rd tech=$(GDS_TECH) \
	    -rd supply_labels=$(R12_HANDOFF)/cfr.lef -rd out=$@ -r scripts/merge_gds.py > $(R12_DIR)/gds.log 2>&1 \
	    || { tail -20 $(R12_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(R12_DIR)/gds.log

r12-final: $(R12_DIR)/final.gds

# VIEWS AND CHECKS
# The release's own hand-off, check and picture rules run on release 1.2's layout in a make of their own.
R12_FINAL_FILES = $(addprefix $(R12_DIR)/,final.odb final.def final.v final_slow.spef final_typical.spef \
    final_fast.spef scan_chains.txt final.gds)
R12_VIEWS = $(MAKE) --no-print-directory VIEWS_ONLY=1 BUILD_DIR=$(R12_DIR) NETLIST=$(R12_NETLIST) \
    CHECK_DIR=$(BUILD)/cfr_r12/checks HANDOFF_CHECK_FLAGS=--supply-labels

.PHONY: r12-handoff r12-handoff-report r12-checks r12-picture r12-check-floorplan r12-compare-lef r12-regions
$(R12_HANDOFF)/cfr.lef: $(R12_DIR)/final.odb flow/cfr/handoff.tcl $(FLOW_LIB)
	$(R12_VIEWS) $@

r12-handoff: $(R12_FINAL_FILES)
	$(R12_VIEWS) handoff

r12-handoff-report: $(R12_FINAL_FILES)
	$(R12_VIEWS) handoff-report

r12-checks: $(R12_FINAL_FILES) $(R12_NETLIST)
	$(R12_VIEWS) checks

r12-picture: $(R12_DIR)/final.def
	$(R12_VIEWS) $(R12_DIR)/final.png

# The first placement is held to the region budget, and the final layout to the floorplan, scan and trunk checks.
r12-regions: $(R12_DIR)/gplace.odb scripts/region_util.py
	$(PYTHON) scripts/region_util.py --def $(R12_DIR)/gplace.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --settings flow/cfr/settings.tcl

r12-check-floorplan: $(R12_DIR)/final.def $(R12_DIR)/scan_chains.txt scripts/check_floorplan.py r12-check-trunk
	$(PYTHON) scripts/check_floorplan.py --def $(R12_DIR)/final.def --util-def $(R12_DIR)/gplace.def \
	    --chains $(R12_DIR)/scan_chains.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --settings flow/cfr/settings.tcl

# Release 1.2 replaces release 1.1 at the chip: its abstract may differ only in the obstructions.
r12-compare-lef: $(R12_HANDOFF)/cfr.lef $(ECO1_HANDOFF)/cfr.lef scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py --reference $(ECO1_HANDOFF)/cfr.lef --candidate $(R12_HANDOFF)/cfr.lef

# EQUIVALENCE
# Release 1.2's netlist is proved equal to release 1.1's RTL with release 1.1's synthesis as the checker's guide,
# copied into a folder of its own, since the checker works beside the synthesized netlist.
cfr_r12_TOP = $(cfr_eco1_TOP)
cfr_r12_FILES = $(cfr_eco1_FILES)
cfr_r12_INC = $(cfr_eco1_INC)
cfr_r12_CLOCKS = $(cfr_eco1_CLOCKS)
cfr_r12_EQUIV_NETLIST = $(R12_DIR)/final.v

$(BUILD)/cfr_r12/synth/$(cfr_eco1_TOP).v: $(BUILD)/cfr_eco1/synth/$(cfr_eco1_TOP).v
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(<D) $(@D)

$(eval $(call equivalence_rules,cfr_r12))

.PHONY: r12-equiv r12-early r12-signoff-ci
r12-equiv: $(BUILD)/cfr_r12/equiv/passed

# EARLY CHECK AND CI
r12-early: $(R12_DIR)/place.odb
	$(SIGNOFF) run signoff/cfr_r12.toml --early $(R12_DIR)/place.def --out $(BUILD)/signoff/cfr_r12.early

r12-signoff-ci: eco1-sources eco1-cases
	$(SIGNOFF) run signoff/cfr_r12.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_r12.ci

# PICTURES
# The layout, and the clock distribution over it. The clock picture draws the trunk, the tree above the leaves, the
# clock gates' branches, the leaf nets and the reg_clk tree each in its own colour, with the buffers and gates marked
# and a key below. The copies in doc/ are these pictures.
# clock_picture_rules DIR: the clock classes and the clock picture of the final layout in DIR
define clock_picture_rules
$(1)/clock_classes.txt: $(1)/final.def scripts/clock_classes.py scripts/region_util.py
	$(PYTHON) scripts/clock_classes.py --def $$< $(addprefix --lef ,$(LAYOUT_LEFS)) --out $$@

$(1)/clock.png: $(1)/final.def $(1)/clock_classes.txt scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(KLAYOUT) -zz -rd layout=$$< -rd lefs='$(LAYOUT_LEFS)' -rd classes=$(1)/clock_classes.txt \
	    -rd png=$$@ -r scripts/layout_picture.py
endef

$(eval $(call clock_picture_rules,$(R12_DIR)))

.PHONY: r12-clock-picture
r12-clock-picture: $(R12_DIR)/clock.png
