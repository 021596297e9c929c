# RELEASE 1.5 LAYOUT
# Release 1.5's netlist laid out again on release 1.3's floorplan, supply grid and trunk. Its stages run release
# 1.3's scripts, and through them release 1.2's and 1.0's, with release 1.5's settings (flow/cfr_r15/stage.tcl).
R15_DIR = $(BUILD)/cfr_r15/pnr
R15_NETLIST = $(BUILD)/cfr_r15/synth/$(cfr_r15_TOP).v
R15_ENV = $(LAYOUT_ENV) BUILD_DIR='$(R15_DIR)' NETLIST='$(R15_NETLIST)'
R15_FLOW = flow/cfr_r15/settings.tcl flow/cfr_r15/stage.tcl flow/cfr_r15/ports.tcl flow/cfr_r15/spares.tcl flow/cfr_r15/clock.tcl flow/cfr_r13/settings.tcl \
    flow/cfr_r13/stage.tcl flow/cfr_r13/spares.tcl flow/cfr_r13/clock.tcl flow/cfr_r13/spare_reach.tcl \
    flow/cfr_r12/settings.tcl flow/cfr_r12/stage.tcl flow/cfr_r12/clock.tcl flow/cfr/pins.tcl

# r15_stage NAME, INPUTS: the stage's stamp and rule. Earlier releases' scripts of the same name are inputs too.
define r15_stage
$(R15_DIR)/$(1).stamp: FORCE $(2) flow/cfr_r15/$(1).tcl $$(wildcard flow/cfr/$(1).tcl flow/cfr_r12/$(1).tcl flow/cfr_r13/$(1).tcl) \
        $(R15_FLOW) $(LAYOUT_INPUTS)
	@mkdir -p $(R15_DIR)
	@$$(STAMP) $$@ $(2) flow/cfr_r15/$(1).tcl $$(wildcard flow/cfr/$(1).tcl flow/cfr_r12/$(1).tcl flow/cfr_r13/$(1).tcl) $(R15_FLOW) \
	    $(LAYOUT_INPUTS)

$(R15_DIR)/$(1).odb: $(R15_DIR)/$(1).stamp
	mkdir -p $(R15_DIR)/reports
	$(R15_ENV) $(PNR) flow/cfr_r15/$(1).tcl > $(R15_DIR)/$(1).log 2>&1 || { tail -30 $(R15_DIR)/$(1).log; exit 1; }
	grep -h '^$(1):' $(R15_DIR)/$(1).log
endef

$(eval $(call r15_stage,floorplan,$(R15_NETLIST)))
$(eval $(call r15_stage,spare,$(R15_DIR)/floorplan.odb flow/cfr_r15/spare_reach.tcl))
$(eval $(call r15_stage,gplace,$(R15_DIR)/spare.odb))
$(eval $(call r15_stage,critical,$(R15_DIR)/gplace.odb flow/cfr_r15/spare_reach.tcl))
$(eval $(call r15_stage,place,$(R15_DIR)/critical.odb))
$(eval $(call r15_stage,cts,$(R15_DIR)/place.odb))
$(eval $(call r15_stage,route,$(R15_DIR)/cts.odb))
$(eval $(call r15_stage,recover,$(R15_DIR)/route.odb))
$(eval $(call r15_stage,eco,$(R15_DIR)/recover.odb))
$(eval $(call r15_stage,final,$(R15_DIR)/eco.odb))

$(R15_DIR)/gplace.def $(R15_DIR)/scan_chains.txt: $(R15_DIR)/gplace.odb ;
$(R15_DIR)/place.def: $(R15_DIR)/place.odb ;
$(R15_DIR)/route.def: $(R15_DIR)/route.odb ;
$(R15_DIR)/clock_trunk.txt: $(R15_DIR)/floorplan.odb ;
$(R15_DIR)/spare_plan.txt: $(R15_DIR)/spare.odb ;
$(R15_DIR)/spares.txt: $(R15_DIR)/critical.odb ;
$(R15_DIR)/clock_regions.txt: $(R15_DIR)/cts.odb ;
$(R15_DIR)/final.def $(R15_DIR)/final.v $(foreach corner,slow typical fast,$(R15_DIR)/final_$(corner).spef): \
    $(R15_DIR)/final.odb ;

.PHONY: r15-floorplan r15-spare r15-critical r15-place r15-cts r15-route r15-layout r15-final
r15-floorplan: $(R15_DIR)/floorplan.odb
r15-spare: $(R15_DIR)/spare.odb
r15-critical: $(R15_DIR)/critical.odb
r15-place: $(R15_DIR)/place.odb
r15-cts: $(R15_DIR)/cts.odb
r15-route: $(R15_DIR)/route.odb
r15-layout: $(R15_DIR)/eco.odb
r15-final: $(R15_DIR)/final.odb

# GDS
R15_HANDOFF = $(BUILD)/cfr_r15/handoff

$(R15_DIR)/final.gds: $(R15_DIR)/final.def $(R15_HANDOFF)/cfr.lef scripts/merge_gds.py $(CELL_GDS) $(MACRO_GDS) \
        $(GDS_TECH)
	$(KLAYOUT) -zz -rd design=$< -rd lefs='$(LAYOUT_LEFS)' -rd gds='$(CELL_GDS) $(MACRO_GDS)' -rd tech=$(GDS_TECH) \
	    -rd supply_labels=$(R15_HANDOFF)/cfr.lef -rd out=$@ -r scripts/merge_gds.py > $(R15_DIR)/gds.log 2>&1 \
	    || { tail -20 $(R15_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(R15_DIR)/gds.log

r15-final: $(R15_DIR)/final.gds

# VIEWS AND CHECKS
R15_FINAL_FILES = $(addprefix $(R15_DIR)/,final.odb final.def final.v final_slow.spef final_typical.spef \
    final_fast.spef scan_chains.txt final.gds)
R15_VIEWS = $(MAKE) --no-print-directory VIEWS_ONLY=1 BUILD_DIR=$(R15_DIR) NETLIST=$(R15_NETLIST) \
    CHECK_DIR=$(BUILD)/cfr_r15/checks HANDOFF_CHECK_FLAGS=--supply-labels

.PHONY: r15-handoff r15-handoff-report r15-checks r15-picture r15-check-floorplan r15-compare-lef r15-regions \
    r15-check-spares
$(R15_HANDOFF)/cfr.lef: $(R15_DIR)/final.odb flow/cfr/handoff.tcl $(FLOW_LIB)
	$(R15_VIEWS) $@

r15-handoff: $(R15_FINAL_FILES)
	$(R15_VIEWS) handoff

r15-handoff-report: $(R15_FINAL_FILES)
	$(R15_VIEWS) handoff-report

r15-checks: $(R15_FINAL_FILES) $(R15_NETLIST)
	$(R15_VIEWS) checks

r15-picture: $(R15_DIR)/final.def
	$(R15_VIEWS) $(R15_DIR)/final.png

r15-regions: $(R15_DIR)/gplace.odb scripts/region_util.py
	$(PYTHON) scripts/region_util.py --def $(R15_DIR)/gplace.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --settings flow/cfr/settings.tcl

# The spare check reads the plan that the spare stage wrote and the reach that the specification derives.
r15-check-spares: $(R15_DIR)/final.def $(R15_DIR)/spares.txt flow/cfr_r15/spare_reach.tcl \
        flow/cfr_r15/settings.tcl scripts/check_spares.py $(OWN_PENDING)
	$(PYTHON) scripts/check_spares.py --def $(R15_DIR)/final.def --plan $(R15_DIR)/spares.txt \
	    --reach flow/cfr_r15/spare_reach.tcl --settings flow/cfr_r15/settings.tcl $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --listed $(OWN_PENDING) --listed-prefix r15-spare:

r15-check-floorplan: $(R15_DIR)/final.def $(R15_DIR)/scan_chains.txt $(R15_DIR)/spares.txt scripts/check_floorplan.py \
        r15-check-trunk r15-check-spares
	$(PYTHON) scripts/check_floorplan.py --def $(R15_DIR)/final.def --util-def $(R15_DIR)/gplace.def \
	    --chains $(R15_DIR)/scan_chains.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --settings flow/cfr/settings.tcl \
	    --spares $(R15_DIR)/spares.txt --listed $(OWN_PENDING) --listed-prefix r15-floorplan:

# Release 1.5 replaces release 1.4 at the chip: its abstract may differ only in the obstructions.
r15-compare-lef: $(R15_HANDOFF)/cfr.lef $(R14_HANDOFF)/cfr.lef scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py --reference $(R14_HANDOFF)/cfr.lef --candidate $(R15_HANDOFF)/cfr.lef

# EQUIVALENCE
# Release 1.5's routed netlist, spare cells included, against release 1.5's patched RTL.
cfr_r15_EQUIV_NETLIST = $(R15_DIR)/final.v
$(eval $(call equivalence_rules,cfr_r15))

.PHONY: r15-equiv r15-early r15-signoff-ci r15-signoff-equiv
r15-equiv: $(BUILD)/cfr_r15/equiv/passed

# EARLY CHECK AND CI
r15-early: $(R15_DIR)/place.odb
	$(SIGNOFF) run signoff/cfr_r15.toml --early $(R15_DIR)/place.def --out $(BUILD)/signoff/cfr_r15.early

r15-signoff-ci: r15-sources r15-cases
	$(SIGNOFF) run signoff/cfr_r15.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_r15.ci
	$(SIGNOFF) run signoff/cfr_ihp_r15.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_ihp_r15.ci

# Sign-off's equivalence checks on the first routed layout.
r15-signoff-equiv: $(R15_DIR)/final.def $(R15_DIR)/final.gds r15-synth
	$(SIGNOFF) run signoff/cfr_r15.toml --only equiv,rtl --out $(BUILD)/signoff/cfr_r15.equiv

# PICTURES
# The layout, the clock distribution as release 1.2's picture draws it, and the spare groups over the layout.
$(eval $(call clock_picture_rules,$(R15_DIR)))

.PHONY: r15-clock-picture
r15-clock-picture: $(R15_DIR)/clock.png

$(R15_DIR)/spares.png: $(R15_DIR)/final.def $(R15_DIR)/spares.txt scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(KLAYOUT) -zz -rd layout=$< -rd lefs='$(LAYOUT_LEFS)' -rd spares=$(R15_DIR)/spares.txt \
	    -rd png=$@ -r scripts/layout_picture.py

.PHONY: r15-spare-picture
r15-spare-picture: $(R15_DIR)/spares.png

# SPARE REACH
# The reach of a metal fix by area, derived again from release 1.5's routed layout and its sign-off timing, at sign-off's
# own limit (into the build folder) and at the +0.30 ns goal. The goal's table is flow/cfr_r15/spare_reach.tcl, from
# which release 1.5's spare and critical stages place their groups; a logic that no spare reaches at the goal keeps
# release 1.3's groups. It runs only when asked for, after a sign-off of release 1.5, and the table is committed with
# the layout that it came from named in its first line.
R15_REACH_DIR = $(BUILD)/cfr_r15/reach
R15_REACH_SLACK = $(BUILD)/signoff/cfr_r15/timing/func/ss_100C_1v60/sta.tsv
R15_REACH_ENV = $(LAYOUT_ENV) BUILD_DIR='$(R15_DIR)' REACH_DIR='$(R15_REACH_DIR)'

.PHONY: r15-spare-reach
r15-spare-reach: $(R15_DIR)/final.odb $(R15_DIR)/final_slow.spef scripts/spare_reach.tcl scripts/spare_reach.py \
        $(R15_REACH_SLACK)
	mkdir -p $(R15_REACH_DIR)
	$(R15_REACH_ENV) REACH_STEP=cells $(PNR) scripts/spare_reach.tcl > $(R15_REACH_DIR)/cells.log 2>&1 \
	    || { tail -20 $(R15_REACH_DIR)/cells.log; exit 1; }
	$(R15_REACH_ENV) REACH_STEP=fix $(PNR) scripts/spare_reach.tcl > $(R15_REACH_DIR)/fix.log 2>&1 \
	    || { tail -20 $(R15_REACH_DIR)/fix.log; exit 1; }
	$(PYTHON) scripts/spare_reach.py --folder $(R15_REACH_DIR) --limits signoff/cfr_r15.limits.toml \
	    --setup-floor 0.0 --lattice-distance $(R13_LATTICE_DISTANCE) --signoff-slack $(R15_REACH_SLACK) \
	    --source $(R15_DIR)/final.odb --rule r15-spare-reach --out $(R15_REACH_DIR)/spare_reach.tcl \
	    > $(R15_REACH_DIR)/report.txt
	$(PYTHON) scripts/spare_reach.py --folder $(R15_REACH_DIR) --limits signoff/cfr_r15.limits.toml \
	    --lattice-distance $(R13_LATTICE_DISTANCE) --signoff-slack $(R15_REACH_SLACK) --source $(R15_DIR)/final.odb \
	    --keep-from flow/cfr_r13/spare_reach.tcl --rule r15-spare-reach --out flow/cfr_r15/spare_reach.tcl \
	    > $(R15_REACH_DIR)/report_goal.txt
	grep -h '^reach:' $(R15_REACH_DIR)/cells.log $(R15_REACH_DIR)/fix.log
	cat $(R15_REACH_DIR)/report_goal.txt
