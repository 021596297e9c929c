# RELEASE 1.1 LAYOUT
# The ECO stage reads release 1.0's final database and scan chains, which it never writes, and keeps its own
# database, DEF, netlist, GDS and views in ECO1_DIR. The release's final stage then runs there unchanged.
ECO1_DIR = $(BUILD)/cfr_eco1/pnr
ECO1_BASE_DIR = $(BUILD)/cfr/pnr
ECO1_NETLIST = $(BUILD)/cfr_eco1/synth/$(cfr_eco1_TOP).v
ECO1_ENV = $(LAYOUT_ENV) BUILD_DIR='$(ECO1_DIR)' NETLIST='$(ECO1_NETLIST)' ECO_BASE_DB='$(ECO1_BASE_DIR)/final.odb' \
    ECO_BASE_CHAINS='$(ECO1_BASE_DIR)/scan_chains.txt' ECO_BASE_SPEF='$(ECO1_BASE_DIR)/final_slow.spef' \
    ECO_PATCH='$(ECO1_DIR)/patch.tcl'

# Registers whose next state release 1.1 changes: the two new status flags, and the read data bits that return
# them. The sibling lends its clock, reset and scan enable nets to the new flags.
ECO1_NEW_REGISTERS = u_registers.u_file.stage1_regrowth_flag$$_DFF_PN0_ \
    u_registers.u_file.stage2_regrowth_flag$$_DFF_PN0_
ECO1_CHANGED_REGISTERS = u_registers.u_file.read_data[6]$$_DFFE_PP_ u_registers.u_file.read_data[7]$$_DFFE_PP_
ECO1_SIBLING = u_registers.u_file.table1_error$$_DFF_PN0_

.PHONY: eco1-layout eco1-final eco1-check-floorplan eco1-handoff eco1-handoff-report eco1-checks eco1-picture
eco1-layout: $(ECO1_DIR)/eco.odb
eco1-final: $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.gds

# PATCH
$(ECO1_DIR)/patch.tcl: $(ECO1_NETLIST) scripts/eco_cones.py scripts/netlist.py scripts/check_targets.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO1_NETLIST) $(foreach register,$(ECO1_NEW_REGISTERS),--new '$(register)') \
	    $(foreach register,$(ECO1_CHANGED_REGISTERS),--changed '$(register)') --sibling '$(ECO1_SIBLING)' \
	    --out $@.tmp > $(@D)/patch.log
	head -1 $(@D)/patch.log
	mv $@.tmp $@

# ECO STAGE
ECO1_START = $(addprefix $(ECO1_BASE_DIR)/,final.odb scan_chains.txt final_slow.spef)

$(ECO1_DIR)/eco1.stamp: FORCE $(ECO1_DIR)/patch.tcl $(ECO1_START) flow/cfr/eco1.tcl $(LAYOUT_INPUTS)
	@$(STAMP) $@ $(ECO1_DIR)/patch.tcl $(ECO1_START) flow/cfr/eco1.tcl $(LAYOUT_INPUTS)

$(ECO1_DIR)/eco.odb: $(ECO1_DIR)/eco1.stamp
	mkdir -p $(ECO1_DIR)/reports
	$(ECO1_ENV) $(PNR) flow/cfr/eco1.tcl > $(ECO1_DIR)/eco1.log 2>&1 || { tail -30 $(ECO1_DIR)/eco1.log; exit 1; }
	grep -h '^eco1:' $(ECO1_DIR)/eco1.log

$(ECO1_DIR)/scan_chains.txt $(ECO1_DIR)/eco1_changes.txt: $(ECO1_DIR)/eco.odb ;

# FINAL VIEWS
$(ECO1_DIR)/final.stamp: FORCE $(ECO1_DIR)/eco.odb flow/cfr/final.tcl $(LAYOUT_INPUTS)
	@$(STAMP) $@ $(ECO1_DIR)/eco.odb flow/cfr/final.tcl $(LAYOUT_INPUTS)

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.stamp
	$(ECO1_ENV) $(PNR) flow/cfr/final.tcl > $(ECO1_DIR)/final.log 2>&1 || { tail -30 $(ECO1_DIR)/final.log; exit 1; }
	grep -h '^final:' $(ECO1_DIR)/final.log

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v $(foreach corner,slow typical fast,$(ECO1_DIR)/final_$(corner).spef): \
    $(ECO1_DIR)/final.odb ;

# FROZEN TABLE
# Sign-off's frozen check lists every start cell that the ECO removed, resized or moved. The table is committed as
# signoff/cfr_eco1_frozen.toml, and sign-off holds that copy to this one.
ECO1_KEEP = ports pins pin_order outline placement clock_tree

.PHONY: eco1-frozen
eco1-frozen: $(ECO1_DIR)/frozen.toml

$(ECO1_DIR)/frozen.toml: $(ECO1_DIR)/eco1_changes.txt scripts/frozen_table.py flow/eco1.mk
	$(PYTHON) scripts/frozen_table.py --changes $< --start $(ECO1_BASE_DIR)/final.def --keep $(ECO1_KEEP) --out $@

# GDS
# The ECO's GDS also labels the supply pin shapes that the block's abstract gives, so the abstract comes first.
ECO1_HANDOFF = $(BUILD)/cfr_eco1/handoff

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def $(ECO1_HANDOFF)/cfr.lef scripts/merge_gds.py $(CELL_GDS) $(MACRO_GDS) \
        $(GDS_TECH)
	$(KLAYOUT) -zz -rd design=$< -rd lefs='$(LAYOUT_LEFS)' -rd gds='$(CELL_GDS) $(MACRO_GDS)' -rd tech=$(GDS_TECH) \
	    -rd supply_labels=$(ECO1_HANDOFF)/cfr.lef -rd out=$@ -r scripts/merge_gds.py > $(ECO1_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(ECO1_DIR)/gds.log

# VIEWS AND CHECKS
# The release's own hand-off, check and picture rules run on the ECO layout in a make of their own, which has no rule
# for the ECO's final files and takes them as they are.
ECO1_FINAL_FILES = $(addprefix $(ECO1_DIR)/,final.odb final.def final.v final_slow.spef final_typical.spef \
    final_fast.spef scan_chains.txt final.gds)
ECO1_VIEWS = $(MAKE) --no-print-directory VIEWS_ONLY=1 BUILD_DIR=$(ECO1_DIR) NETLIST=$(ECO1_NETLIST) \
    CHECK_DIR=$(BUILD)/cfr_eco1/checks HANDOFF_CHECK_FLAGS=--supply-labels

$(ECO1_HANDOFF)/cfr.lef: $(ECO1_DIR)/final.odb flow/cfr/handoff.tcl $(FLOW_LIB)
	$(ECO1_VIEWS) $@

eco1-handoff: $(ECO1_FINAL_FILES)
	$(ECO1_VIEWS) handoff

eco1-handoff-report: $(ECO1_FINAL_FILES)
	$(ECO1_VIEWS) handoff-report

eco1-checks: $(ECO1_FINAL_FILES) $(ECO1_NETLIST)
	$(ECO1_VIEWS) checks

eco1-picture: $(ECO1_DIR)/final.def $(ECO1_DIR)/register_file.png
	$(ECO1_VIEWS) $(ECO1_DIR)/final.png

# The window around the register file's sticky flops, with the cells that the ECO added highlighted. The copy in
# doc/eco1_register_file.png is this picture.
ECO1_WINDOW = 1148 752 1448 1002

$(ECO1_DIR)/new_cells.txt: $(ECO1_DIR)/final.def $(ECO1_BASE_DIR)/final.def scripts/new_cells.py
	$(PYTHON) scripts/new_cells.py --def $< --base $(ECO1_BASE_DIR)/final.def > $@.tmp
	mv $@.tmp $@

$(ECO1_DIR)/register_file.png: $(ECO1_DIR)/final.def $(ECO1_DIR)/new_cells.txt scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(KLAYOUT) -zz -rd layout=$< -rd lefs='$(LAYOUT_LEFS)' -rd area='$(ECO1_WINDOW)' \
	    -rd highlight=$(ECO1_DIR)/new_cells.txt -rd png=$@ -r scripts/layout_picture.py

# FLOORPLAN AND SCAN
# The first placement is release 1.0's, since the ECO places only its own cells.
eco1-check-floorplan: $(ECO1_DIR)/final.def $(ECO1_DIR)/scan_chains.txt scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $(ECO1_DIR)/final.def --util-def $(ECO1_BASE_DIR)/gplace.def \
	    --chains $(ECO1_DIR)/scan_chains.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --settings flow/cfr/settings.tcl
