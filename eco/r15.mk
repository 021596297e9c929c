# RELEASE 1.5 SOURCES
# Release 1.5 lays release 1.4's function out again with clock enables added. Its one patch follows the patches of
# releases 1.1 and 1.4 on a copy in the build folder; the testbench and model are release 1.4's, unchanged.
R15_SRC = $(BUILD)/r15/src
R15_PATCHES = $(R14_PATCHES) eco/r15/rtl.patch

.PHONY: r15-sources r15-cases
r15-sources: $(R15_SRC)/applied
r15-cases: $(R15_SRC)/tests/cases/generated

$(R15_SRC)/inputs.stamp: FORCE $(R15_PATCHES) $(ECO1_SOURCES)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(R15_PATCHES) $(ECO1_SOURCES)

$(R15_SRC)/applied: $(R15_SRC)/inputs.stamp
	rm -rf $(R15_SRC)/rtl $(R15_SRC)/model $(R15_SRC)/tb $(R15_SRC)/tests
	mkdir -p $(R15_SRC)/tests
	cp -r rtl model tb $(R15_SRC)/
	cp -r tests/gate $(R15_SRC)/tests/
	for patch in $(R15_PATCHES); do \
	    patch -d $(R15_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	touch $@

$(R15_SRC)/tests/cases/generated: $(R15_SRC)/applied
	rm -rf $(@D)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(R15_SRC)/model/gen_cases.py --out $(@D) > $(R15_SRC)/cases.log 2>&1 \
	    || { tail -20 $(R15_SRC)/cases.log; exit 1; }
	touch $@

# DESIGNS
$(eval $(call design_files,cfr_r15))
cfr_r15_KIT = sky130
cfr_r15_SDC = constraints/cfr_func.sdc
cfr_r15_MACRO_LIBS = $(SKY130_SRAM_LIBS)
cfr_r15_SIM_MODELS = $(wildcard rtl/kit/sky130/model/*.v)

$(eval $(call design_files,cfr_ihp_r15))
cfr_ihp_r15_KIT = ihp
cfr_ihp_r15_SDC = constraints/cfr_func.sdc
cfr_ihp_r15_MACRO_LIBS = $(IHP_SRAM_LIBS)
cfr_ihp_r15_SIM_MODELS = $(wildcard rtl/kit/ihp/model/*.v)

$(sort $(cfr_r15_FILES) $(cfr_r15_BENCH_FILES) $(cfr_ihp_r15_FILES) $(cfr_ihp_r15_BENCH_FILES)): $(R15_SRC)/applied ;
$(sort $(cfr_r15_BENCH_DATA) $(cfr_ihp_r15_BENCH_DATA)): $(R15_SRC)/tests/cases/generated ;

cfr_r15_EQUIV_NETLIST ?= $(BUILD)/cfr_r15/synth/$(cfr_r15_TOP).v
cfr_ihp_r15_EQUIV_NETLIST ?= $(BUILD)/cfr_ihp_r15/synth/$(cfr_ihp_r15_TOP).v

$(eval $(call synthesis_rules,cfr_r15))
$(eval $(call synthesis_rules,cfr_ihp_r15))
$(eval $(call bench_rules,cfr_r15))
$(eval $(call bench_rules,cfr_ihp_r15))

.PHONY: r15-synth r15-synth-ihp r15-bench r15-bench-ihp
r15-synth: $(BUILD)/cfr_r15/synth/$(cfr_r15_TOP).v
r15-synth-ihp: $(BUILD)/cfr_ihp_r15/synth/$(cfr_ihp_r15_TOP).v
r15-bench: $(BUILD)/cfr_r15/bench/passed
r15-bench-ihp: $(BUILD)/cfr_ihp_r15/bench/passed

$(BUILD)/cfr_r15/synth/inputs.stamp $(BUILD)/cfr_ihp_r15/synth/inputs.stamp: $(R15_SRC)/applied
$(BUILD)/cfr_r15/bench/inputs.stamp $(BUILD)/cfr_ihp_r15/bench/inputs.stamp: $(R15_SRC)/tests/cases/generated
