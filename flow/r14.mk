# RELEASE 1.4 LAYOUT
# Release 1.3's routed database with the peak-drop status bits wired on its spare cells, in metal and vias alone.
# The netlist change connects the spares (eco), the touched nets are wired in a scratch design that holds every
# other wire (scratch, route) and spliced into the edited DEF (splice), and release 1.3's final stage makes the views
# and checks of the result.
R14_DIR = $(BUILD)/cfr_r14/pnr
R14_ENV = $(LAYOUT_ENV) BUILD_DIR='$(R14_DIR)' ECO_START='$(R13_DIR)/final.odb'
R14_FLOW = flow/cfr_r14/gates.tcl flow/cfr_r14/edit.tcl
R14_TECH_LEF = $(firstword $(LAYOUT_LEFS))
R14_DEF_TOOL = $(PYTHON) scripts/eco_def.py

# TIMING STUDY
# The gate list timed on release 1.3's routed layout and its slow-corner SPEF before anything is wired: new wires at
# the mean capacitance of the extracted layout (run 017), 0.207 fF/um, and at met2's resistance, 0.9 ohm/um.
R14_STUDY_DIR = $(BUILD)/cfr_r14/study
R14_STUDY_GOAL = 0.30

.PHONY: r14-study
r14-study: $(R13_DIR)/final.odb $(R13_DIR)/final_slow.spef flow/cfr_r14/study.tcl $(R14_FLOW)
	mkdir -p $(R14_STUDY_DIR)
	$(LAYOUT_ENV) STUDY_DB=$(R13_DIR)/final.odb STUDY_SPEF=$(R13_DIR)/final_slow.spef STUDY_DIR=$(R14_STUDY_DIR) \
	    STUDY_GOAL=$(R14_STUDY_GOAL) STUDY_WIRE_CAP=0.000207 STUDY_WIRE_RES=0.0009 \
	    $(PNR) flow/cfr_r14/study.tcl > $(R14_STUDY_DIR)/study.log 2>&1 || { tail -20 $(R14_STUDY_DIR)/study.log; exit 1; }
	grep -h '^study:' $(R14_STUDY_DIR)/study.log

# NETLIST CHANGE
$(R14_DIR)/edit.stamp: FORCE $(R13_DIR)/final.odb flow/cfr_r14/eco.tcl $(R14_FLOW)
	@mkdir -p $(R14_DIR)/reports
	@$(STAMP) $@ $(R13_DIR)/final.odb flow/cfr_r14/eco.tcl $(R14_FLOW)

$(R14_DIR)/edit.def: $(R14_DIR)/edit.stamp
	$(R14_ENV) $(PNR) flow/cfr_r14/eco.tcl > $(R14_DIR)/edit.log 2>&1 || { tail -30 $(R14_DIR)/edit.log; exit 1; }
	grep -h '^eco:' $(R14_DIR)/edit.log

$(R14_DIR)/plan.json $(R14_DIR)/gates.tsv $(R14_DIR)/edit.odb: $(R14_DIR)/edit.def ;

# WIRING
$(R14_DIR)/scratch.def: $(R14_DIR)/edit.def $(R14_DIR)/plan.json scripts/eco_def.py
	$(R14_DEF_TOOL) scratch --def $< --plan $(R14_DIR)/plan.json --tech $(R14_TECH_LEF) --top-layer met3 \
	    --move-pruned --out $@ > $(R14_DIR)/scratch.log 2>&1 || { tail -20 $(R14_DIR)/scratch.log; exit 1; }

$(R14_DIR)/routed.def: $(R14_DIR)/scratch.def flow/cfr_r14/route.tcl $(PNR_HOOKS)
	$(R14_ENV) $(PNR) flow/cfr_r14/route.tcl > $(R14_DIR)/route.log 2>&1 || { tail -30 $(R14_DIR)/route.log; exit 1; }
	grep -h '^route:' $(R14_DIR)/route.log

$(R14_DIR)/eco.def: $(R14_DIR)/routed.def $(R14_DIR)/edit.def scripts/eco_def.py
	$(R14_DEF_TOOL) splice --def $(R14_DIR)/edit.def --routed $< --scratch $(R14_DIR)/scratch.def \
	    --drc $(R14_DIR)/reports/route_drc.rpt --plan $(R14_DIR)/plan.json --tech $(R14_TECH_LEF) --top-layer met3 \
	    --out $@ > $(R14_DIR)/splice.log 2>&1 || { tail -20 $(R14_DIR)/splice.log; exit 1; }
	cat $(R14_DIR)/splice.log

$(R14_DIR)/eco.odb: $(R14_DIR)/eco.def flow/cfr_r14/load.tcl
	$(R14_ENV) $(PNR) flow/cfr_r14/load.tcl > $(R14_DIR)/load.log 2>&1 || { tail -20 $(R14_DIR)/load.log; exit 1; }

# FINAL
# Release 1.3's final stage as it stands: views, router and antenna checks, extraction and the slack gate. The scan
# chains are release 1.3's.
$(R14_DIR)/final.odb: $(R14_DIR)/eco.odb $(R13_DIR)/final.odb flow/cfr_r13/final.tcl $(R13_FLOW) $(LAYOUT_INPUTS)
	$(R14_ENV) $(PNR) flow/cfr_r13/final.tcl > $(R14_DIR)/final.log 2>&1 || { tail -30 $(R14_DIR)/final.log; exit 1; }
	grep -h '^final:' $(R14_DIR)/final.log

$(R14_DIR)/final.def $(R14_DIR)/final.v $(foreach corner,slow typical fast,$(R14_DIR)/final_$(corner).spef): \
    $(R14_DIR)/final.odb ;

$(R14_DIR)/scan_chains.txt: $(R13_DIR)/scan_chains.txt
	cp $< $@

R14_HANDOFF = $(BUILD)/cfr_r14/handoff

$(R14_DIR)/final.gds: $(R14_DIR)/final.def $(R14_HANDOFF)/cfr.lef scripts/merge_gds.py $(CELL_GDS) $(MACRO_GDS) \
        $(GDS_TECH)
	$(KLAYOUT) -zz -rd design=$< -rd lefs='$(LAYOUT_LEFS)' -rd gds='$(CELL_GDS) $(MACRO_GDS)' -rd tech=$(GDS_TECH) \
	    -rd supply_labels=$(R14_HANDOFF)/cfr.lef -rd out=$@ -r scripts/merge_gds.py > $(R14_DIR)/gds.log 2>&1 \
	    || { tail -20 $(R14_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(R14_DIR)/gds.log

.PHONY: r14-edit r14-route r14-layout r14-final r14-gds
r14-edit: $(R14_DIR)/edit.def
r14-route: $(R14_DIR)/eco.def
r14-layout: $(R14_DIR)/eco.odb
r14-final: $(R14_DIR)/final.odb $(R14_DIR)/scan_chains.txt
r14-gds: $(R14_DIR)/final.gds

# MASKS
# Every GDS layer whose shapes differ from release 1.3's. The held layers must not.
R14_HELD_LAYERS = via3 met4 via4 met5
R14_MASKS = $(BUILD)/cfr_r14/masks.tsv

$(R14_MASKS): $(R14_DIR)/final.gds $(R13_DIR)/final.gds scripts/mask_list.py
	$(PYTHON) scripts/mask_list.py --a $(R13_DIR)/final.gds --b $< --held $(R14_HELD_LAYERS) --out $@

.PHONY: r14-masks
r14-masks: $(R14_MASKS)
	cat $(R14_MASKS)

# VIEWS AND CHECKS
R14_NETLIST = $(BUILD)/cfr_r14/synth/$(cfr_r14_TOP).v
R14_FINAL_FILES = $(addprefix $(R14_DIR)/,final.odb final.def final.v final_slow.spef final_typical.spef \
    final_fast.spef scan_chains.txt final.gds)
R14_VIEWS = $(MAKE) --no-print-directory VIEWS_ONLY=1 BUILD_DIR=$(R14_DIR) NETLIST=$(R14_NETLIST) \
    CHECK_DIR=$(BUILD)/cfr_r14/checks HANDOFF_CHECK_FLAGS=--supply-labels

.PHONY: r14-handoff r14-handoff-report r14-checks r14-check-floorplan r14-compare-lef r14-check-spares \
    r14-check-trunk
$(R14_HANDOFF)/cfr.lef: $(R14_DIR)/final.odb flow/cfr/handoff.tcl $(FLOW_LIB)
	$(R14_VIEWS) $@

# The hand-off of a metal-only change adds its mask list and its gate list with each spare used.
$(R14_HANDOFF)/cfr_masks.tsv: $(R14_MASKS)
	mkdir -p $(@D) && cp $< $@

$(R14_HANDOFF)/cfr_gates.tsv: $(R14_DIR)/gates.tsv
	mkdir -p $(@D) && cp $< $@

r14-handoff: $(R14_FINAL_FILES) $(R14_HANDOFF)/cfr_masks.tsv $(R14_HANDOFF)/cfr_gates.tsv
	$(R14_VIEWS) handoff

r14-handoff-report: $(R14_FINAL_FILES)
	$(R14_VIEWS) handoff-report

r14-checks: $(R14_FINAL_FILES) $(R14_NETLIST)
	$(R14_VIEWS) checks

# The spares that the change used are the gate list's, every other spare is as release 1.3 left it, and the table
# counts what remains by kind and area.
r14-check-spares: $(R14_DIR)/final.def $(R14_DIR)/gates.tsv $(R13_DIR)/final.def $(R13_DIR)/spares.txt \
        scripts/check_spare_use.py
	$(PYTHON) scripts/check_spare_use.py --start $(R13_DIR)/final.def --def $(R14_DIR)/final.def \
	    --plan $(R13_DIR)/spares.txt --gates $(R14_DIR)/gates.tsv $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --out $(BUILD)/cfr_r14/spares.tsv

# The trunk against release 1.3's plan: the change touches no clock wire.
r14-check-trunk: $(R14_DIR)/final.def $(R13_DIR)/clock_trunk.txt scripts/check_trunk.py $(OWN_PENDING)
	$(PYTHON) scripts/check_trunk.py --def $(R14_DIR)/final.def --trunk $(R13_DIR)/clock_trunk.txt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --listed $(OWN_PENDING) --listed-prefix r14-trunk:

r14-check-floorplan: $(R14_DIR)/final.def $(R14_DIR)/scan_chains.txt $(R13_DIR)/spares.txt scripts/check_floorplan.py \
        r14-check-trunk r14-check-spares
	$(PYTHON) scripts/check_floorplan.py --def $(R14_DIR)/final.def --util-def $(R13_DIR)/gplace.def \
	    --chains $(R14_DIR)/scan_chains.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --settings flow/cfr/settings.tcl \
	    --spares $(R13_DIR)/spares.txt

# Release 1.4 is a drop-in for release 1.3: its abstract must equal release 1.3's.
r14-compare-lef: $(R14_HANDOFF)/cfr.lef $(R13_HANDOFF)/cfr.lef scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py --reference $(R13_HANDOFF)/cfr.lef --candidate $(R14_HANDOFF)/cfr.lef

# EQUIVALENCE
# Release 1.4's routed netlist against its patched RTL, with its synthesis as the guide.
cfr_r14_EQUIV_NETLIST = $(R14_DIR)/final.v
$(eval $(call equivalence_rules,cfr_r14))

.PHONY: r14-equiv r14-early r14-signoff-ci r14-signoff-equiv
r14-equiv: $(BUILD)/cfr_r14/equiv/passed

# EARLY CHECK AND CI
r14-early: $(R14_DIR)/eco.def r14-sources
	$(SIGNOFF) run signoff/cfr_r14.toml --early $(R14_DIR)/eco.def --out $(BUILD)/signoff/cfr_r14.early

r14-signoff-ci: r14-sources r14-cases
	$(SIGNOFF) run signoff/cfr_r14.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_r14.ci
	$(SIGNOFF) run signoff/cfr_ihp_r14.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_ihp_r14.ci

# Sign-off's equivalence checks on the first routed layout of the change, before anything else is built on it.
r14-signoff-equiv: $(R14_DIR)/final.def $(R14_DIR)/final.gds r14-synth
	$(SIGNOFF) run signoff/cfr_r14.toml --only equiv,rtl --out $(BUILD)/signoff/cfr_r14.equiv

# CLOCK
# Release 1.4 is held to release 1.3's clock targets, its misses listed under its own prefix, and its clock figures
# are set beside release 1.3's: the tree is the same, and latency may move only by the new wires' coupling.
R14_POWER_REPORT ?= $(BUILD)/signoff/cfr_r14/report.json
R14_CLOCK_TARGETS = --max-levels 12 --max-insertion 3.8 --max-skew 0.35 --max-branch-offset 0.10 \
    --max-clock-offset 0.35 --slow-slew-aim $(CLOCK_SLEW_AIM) --slew-limit $(CLOCK_SLEW_LIMIT) \
    --tree-slew-limit $(R13_TREE_SLEW_LIMIT) --power-report $(R14_POWER_REPORT) --max-clock-power 38.0 \
    --listed $(OWN_PENDING) --listed-prefix r14-clock:
R14_CLOCK_TOLERANCE = 0.010

.PHONY: r14-clock r14-clock-compare
r14-clock:
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT_DIR=$(R14_DIR) CLOCK_FIGURES_DIR=$(BUILD)/cfr_r14/clock \
	    CLOCK_REGIONS=$(R13_DIR)/clock_regions.txt CLOCK_TARGETS='$(R14_CLOCK_TARGETS)'
	$(MAKE) --no-print-directory r14-clock-compare

r14-clock-compare: scripts/clock_compare.py
	$(MAKE) --no-print-directory clock-figures CLOCK_LAYOUT_DIR=$(R13_DIR) CLOCK_FIGURES_DIR=$(BUILD)/cfr_r13/clock \
	    CLOCK_REGIONS=$(R13_DIR)/clock_regions.txt
	$(MAKE) --no-print-directory clock-figures CLOCK_LAYOUT_DIR=$(R14_DIR) CLOCK_FIGURES_DIR=$(BUILD)/cfr_r14/clock \
	    CLOCK_REGIONS=$(R13_DIR)/clock_regions.txt
	$(PYTHON) scripts/clock_compare.py --start $(BUILD)/cfr_r13/clock --changed $(BUILD)/cfr_r14/clock \
	    --runs $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(corner)_$(mode))) \
	    --tolerance $(R14_CLOCK_TOLERANCE) --out $(BUILD)/cfr_r14/clock/compare.tsv

# PICTURE
# The change's window on the layout: release 1.4's met1 to met3 in grey, the added shapes by layer, the spares used.
$(BUILD)/cfr_r14/eco.png: $(R14_DIR)/final.gds $(R13_DIR)/final.gds $(R14_DIR)/gates.tsv scripts/eco_picture.py
	$(KLAYOUT) -zz -rd start=$(R13_DIR)/final.gds -rd changed=$< -rd gates=$(R14_DIR)/gates.tsv -rd png=$@ \
	    -r scripts/eco_picture.py

.PHONY: r14-picture
r14-picture: $(BUILD)/cfr_r14/eco.png
