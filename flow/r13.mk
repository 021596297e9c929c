# RELEASE 1.3 LAYOUT
# Release 1.2's layout made again with spare cells. Stages that release 1.3 takes over run release 1.0's or 1.2's
# scripts with release 1.3's settings (flow/cfr_r13/stage.tcl); the spare stage is its own.
R13_DIR = $(BUILD)/cfr_r13/pnr
R13_NETLIST = $(ECO1_NETLIST)
R13_ENV = $(LAYOUT_ENV) BUILD_DIR='$(R13_DIR)' NETLIST='$(R13_NETLIST)'
R13_FLOW = flow/cfr_r13/settings.tcl flow/cfr_r13/stage.tcl flow/cfr_r13/spares.tcl flow/cfr_r13/clock.tcl flow/cfr_r12/settings.tcl \
    flow/cfr_r12/clock.tcl flow/cfr/pins.tcl

# r13_stage NAME, INPUTS: the stage's stamp and rule. Release 1.2's script of the same name is an input too.
define r13_stage
$(R13_DIR)/$(1).stamp: FORCE $(2) flow/cfr_r13/$(1).tcl $$(wildcard flow/cfr/$(1).tcl flow/cfr_r12/$(1).tcl) \
        $(R13_FLOW) $(LAYOUT_INPUTS)
	@mkdir -p $(R13_DIR)
	@$$(STAMP) $$@ $(2) flow/cfr_r13/$(1).tcl $$(wildcard flow/cfr/$(1).tcl flow/cfr_r12/$(1).tcl) $(R13_FLOW) \
	    $(LAYOUT_INPUTS)

$(R13_DIR)/$(1).odb: $(R13_DIR)/$(1).stamp
	mkdir -p $(R13_DIR)/reports
	$(R13_ENV) $(PNR) flow/cfr_r13/$(1).tcl > $(R13_DIR)/$(1).log 2>&1 || { tail -30 $(R13_DIR)/$(1).log; exit 1; }
	grep -h '^$(1):' $(R13_DIR)/$(1).log
endef

$(eval $(call r13_stage,floorplan,$(R13_NETLIST)))
$(eval $(call r13_stage,spare,$(R13_DIR)/floorplan.odb flow/cfr_r13/spare_reach.tcl))
$(eval $(call r13_stage,gplace,$(R13_DIR)/spare.odb))
$(eval $(call r13_stage,critical,$(R13_DIR)/gplace.odb flow/cfr_r13/spare_reach.tcl))
$(eval $(call r13_stage,place,$(R13_DIR)/critical.odb))
$(eval $(call r13_stage,cts,$(R13_DIR)/place.odb))
$(eval $(call r13_stage,route,$(R13_DIR)/cts.odb))
$(eval $(call r13_stage,recover,$(R13_DIR)/route.odb))
$(eval $(call r13_stage,eco,$(R13_DIR)/recover.odb))
$(eval $(call r13_stage,final,$(R13_DIR)/eco.odb))

$(R13_DIR)/gplace.def $(R13_DIR)/scan_chains.txt: $(R13_DIR)/gplace.odb ;
$(R13_DIR)/place.def: $(R13_DIR)/place.odb ;
$(R13_DIR)/route.def: $(R13_DIR)/route.odb ;
$(R13_DIR)/clock_trunk.txt: $(R13_DIR)/floorplan.odb ;
$(R13_DIR)/spare_plan.txt: $(R13_DIR)/spare.odb ;
$(R13_DIR)/spares.txt: $(R13_DIR)/critical.odb ;
$(R13_DIR)/clock_regions.txt: $(R13_DIR)/cts.odb ;
$(R13_DIR)/final.def $(R13_DIR)/final.v $(foreach corner,slow typical fast,$(R13_DIR)/final_$(corner).spef): \
    $(R13_DIR)/final.odb ;

.PHONY: r13-floorplan r13-spare r13-critical r13-place r13-cts r13-route r13-layout r13-final
r13-floorplan: $(R13_DIR)/floorplan.odb
r13-spare: $(R13_DIR)/spare.odb
r13-critical: $(R13_DIR)/critical.odb
r13-place: $(R13_DIR)/place.odb
r13-cts: $(R13_DIR)/cts.odb
r13-route: $(R13_DIR)/route.odb
r13-layout: $(R13_DIR)/eco.odb
r13-final: $(R13_DIR)/final.odb

# GDS
R13_HANDOFF = $(BUILD)/cfr_r13/handoff

$(R13_DIR)/final.gds: $(R13_DIR)/final.def $(R13_HANDOFF)/cfr.lef scripts/merge_gds.py $(CELL_GDS) $(MACRO_GDS) \
        $(GDS_TECH)
	$(KLAYOUT) -zz -rd design=$< -rd lefs='$(LAYOUT_LEFS)' -rd gds='$(CELL_GDS) $(MACRO_GDS)' -rd tech=$(GDS_TECH) \
	    -rd supply_labels=$(R13_HANDOFF)/cfr.lef -rd out=$@ -r scripts/merge_gds.py > $(R13_DIR)/gds.log 2>&1 \
	    || { tail -20 $(R13_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(R13_DIR)/gds.log

r13-final: $(R13_DIR)/final.gds

# VIEWS AND CHECKS
R13_FINAL_FILES = $(addprefix $(R13_DIR)/,final.odb final.def final.v final_slow.spef final_typical.spef \
    final_fast.spef scan_chains.txt final.gds)
R13_VIEWS = $(MAKE) --no-print-directory VIEWS_ONLY=1 BUILD_DIR=$(R13_DIR) NETLIST=$(R13_NETLIST) \
    CHECK_DIR=$(BUILD)/cfr_r13/checks HANDOFF_CHECK_FLAGS=--supply-labels

.PHONY: r13-handoff r13-handoff-report r13-checks r13-picture r13-check-floorplan r13-compare-lef r13-regions \
    r13-check-spares
$(R13_HANDOFF)/cfr.lef: $(R13_DIR)/final.odb flow/cfr/handoff.tcl $(FLOW_LIB)
	$(R13_VIEWS) $@

r13-handoff: $(R13_FINAL_FILES)
	$(R13_VIEWS) handoff

r13-handoff-report: $(R13_FINAL_FILES)
	$(R13_VIEWS) handoff-report

r13-checks: $(R13_FINAL_FILES) $(R13_NETLIST)
	$(R13_VIEWS) checks

r13-picture: $(R13_DIR)/final.def
	$(R13_VIEWS) $(R13_DIR)/final.png

r13-regions: $(R13_DIR)/gplace.odb scripts/region_util.py
	$(PYTHON) scripts/region_util.py --def $(R13_DIR)/gplace.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --settings flow/cfr/settings.tcl

# The spare check reads the plan that the spare stage wrote and the reach that the specification derives.
r13-check-spares: $(R13_DIR)/final.def $(R13_DIR)/spares.txt flow/cfr_r13/spare_reach.tcl \
        flow/cfr_r13/settings.tcl scripts/check_spares.py $(OWN_PENDING)
	$(PYTHON) scripts/check_spares.py --def $(R13_DIR)/final.def --plan $(R13_DIR)/spares.txt \
	    --reach flow/cfr_r13/spare_reach.tcl --settings flow/cfr_r13/settings.tcl $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --listed $(OWN_PENDING)

r13-check-floorplan: $(R13_DIR)/final.def $(R13_DIR)/scan_chains.txt $(R13_DIR)/spares.txt scripts/check_floorplan.py \
        r13-check-trunk r13-check-spares
	$(PYTHON) scripts/check_floorplan.py --def $(R13_DIR)/final.def --util-def $(R13_DIR)/gplace.def \
	    --chains $(R13_DIR)/scan_chains.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --settings flow/cfr/settings.tcl \
	    --spares $(R13_DIR)/spares.txt

# Release 1.3 replaces release 1.2 at the chip: its abstract may differ only in the obstructions.
r13-compare-lef: $(R13_HANDOFF)/cfr.lef $(R12_HANDOFF)/cfr.lef scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py --reference $(R12_HANDOFF)/cfr.lef --candidate $(R13_HANDOFF)/cfr.lef

# EQUIVALENCE
# Release 1.3's netlist, spare cells included, against release 1.1's RTL with release 1.1's synthesis as the guide.
cfr_r13_TOP = $(cfr_eco1_TOP)
cfr_r13_FILES = $(cfr_eco1_FILES)
cfr_r13_INC = $(cfr_eco1_INC)
cfr_r13_CLOCKS = $(cfr_eco1_CLOCKS)
cfr_r13_EQUIV_NETLIST = $(R13_DIR)/final.v

$(BUILD)/cfr_r13/synth/$(cfr_eco1_TOP).v: $(BUILD)/cfr_eco1/synth/$(cfr_eco1_TOP).v
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(<D) $(@D)

$(eval $(call equivalence_rules,cfr_r13))

.PHONY: r13-equiv r13-early r13-signoff-ci r13-signoff-equiv
r13-equiv: $(BUILD)/cfr_r13/equiv/passed

# EARLY CHECK AND CI
r13-early: $(R13_DIR)/place.odb
	$(SIGNOFF) run signoff/cfr_r13.toml --early $(R13_DIR)/place.def --out $(BUILD)/signoff/cfr_r13.early

r13-signoff-ci: eco1-sources eco1-cases
	$(SIGNOFF) run signoff/cfr_r13.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_r13.ci

# Sign-off's equivalence checks on the routed layout with spare cells, before anything else is built on it.
r13-signoff-equiv: $(R13_DIR)/final.def eco1-sources
	$(SIGNOFF) run signoff/cfr_r13.toml --only equiv,rtl --out $(BUILD)/signoff/cfr_r13.equiv

# SPARE REACH
# The reach of a metal fix by area comes from release 1.2's routed layout and sign-off's timing of it. The table is
# committed, so the rule runs only when asked for, after release 1.2's sign-off.
R13_REACH_DIR = $(BUILD)/cfr_r13/reach
R13_REACH_SLACK = $(BUILD)/signoff/cfr_r12/timing/func/ss_100C_1v60/sta.tsv
R13_REACH_ENV = $(LAYOUT_ENV) BUILD_DIR='$(R12_DIR)' REACH_DIR='$(R13_REACH_DIR)'
# A metal fix must leave the path at sign-off's own setup limit. A 145 um lattice leaves no cell more than 145 um
# from a group's point along x plus y, and a group's cells spread about 10 um round it.
R13_SETUP_FLOOR = 0.0
R13_LATTICE_DISTANCE = 155

.PHONY: r13-spare-reach
r13-spare-reach: $(R12_DIR)/final.odb $(R12_DIR)/final_slow.spef scripts/spare_reach.tcl scripts/spare_reach.py \
        $(R13_REACH_SLACK)
	mkdir -p $(R13_REACH_DIR)
	$(R13_REACH_ENV) REACH_STEP=cells $(PNR) scripts/spare_reach.tcl > $(R13_REACH_DIR)/cells.log 2>&1 \
	    || { tail -20 $(R13_REACH_DIR)/cells.log; exit 1; }
	$(R13_REACH_ENV) REACH_STEP=fix $(PNR) scripts/spare_reach.tcl > $(R13_REACH_DIR)/fix.log 2>&1 \
	    || { tail -20 $(R13_REACH_DIR)/fix.log; exit 1; }
	$(PYTHON) scripts/spare_reach.py --folder $(R13_REACH_DIR) --limits signoff/cfr_r13.limits.toml \
	    --setup-floor $(R13_SETUP_FLOOR) --lattice-distance $(R13_LATTICE_DISTANCE) --signoff-slack $(R13_REACH_SLACK) --source $(R12_DIR)/final.odb \
	    --rule r13-spare-reach --out flow/cfr_r13/spare_reach.tcl > $(R13_REACH_DIR)/report.txt
	$(PYTHON) scripts/spare_reach.py --folder $(R13_REACH_DIR) --limits signoff/cfr_r13.limits.toml \
	    --lattice-distance $(R13_LATTICE_DISTANCE) --signoff-slack $(R13_REACH_SLACK) --source $(R12_DIR)/final.odb \
	    --rule r13-spare-reach --out $(R13_REACH_DIR)/spare_reach_goal.tcl > $(R13_REACH_DIR)/report_goal.txt
	grep -h '^reach:' $(R13_REACH_DIR)/cells.log $(R13_REACH_DIR)/fix.log
	cat $(R13_REACH_DIR)/report.txt

# PICTURES
# The layout, the clock distribution as release 1.2's picture draws it, and the spare groups over the layout.
$(eval $(call clock_picture_rules,$(R13_DIR)))

.PHONY: r13-clock-picture
r13-clock-picture: $(R13_DIR)/clock.png

$(R13_DIR)/spares.png: $(R13_DIR)/final.def $(R13_DIR)/spares.txt scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(KLAYOUT) -zz -rd layout=$< -rd lefs='$(LAYOUT_LEFS)' -rd spares=$(R13_DIR)/spares.txt \
	    -rd png=$@ -r scripts/layout_picture.py

.PHONY: r13-spare-picture
r13-spare-picture: $(R13_DIR)/spares.png
