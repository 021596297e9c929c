# RELEASE 1.1 SOURCES
# Release 1.1 adds the regrowth status bits as an ECO on release 1.0, whose RTL, model and testbench stay as they
# are. The patches here are applied to a copy in the build folder, and the patched model writes the copy's cases.
ECO1_SRC = $(BUILD)/eco1/src
ECO1_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*.f rtl/kit/*/*.sv rtl/kit/*/model/*.v model/*.py model/*.mk tb/*.sv \
    tests/gate/*.sv))

.PHONY: eco1-sources eco1-cases
eco1-sources: $(ECO1_SRC)/applied
eco1-cases: $(ECO1_SRC)/tests/cases/generated

$(ECO1_SRC)/inputs.stamp: FORCE $(ECO1_PATCHES) $(ECO1_SOURCES)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_SOURCES)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.stamp
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/tests
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb $(ECO1_SRC)/
	cp -r tests/gate $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	touch $@

$(ECO1_SRC)/tests/cases/generated: $(ECO1_SRC)/applied
	rm -rf $(@D)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(@D) > $(ECO1_SRC)/cases.log 2>&1 \
	    || { tail -20 $(ECO1_SRC)/cases.log; exit 1; }
	touch $@

# DESIGNS
$(eval $(call design_files,cfr_eco1))
cfr_eco1_KIT = sky130
cfr_eco1_SDC = constraints/cfr_func.sdc
cfr_eco1_MACRO_LIBS = $(SKY130_SRAM_LIBS)
cfr_eco1_SIM_MODELS = $(wildcard rtl/kit/sky130/model/*.v)

$(eval $(call design_files,cfr_ihp_eco1))
cfr_ihp_eco1_KIT = ihp
cfr_ihp_eco1_SDC = constraints/cfr_func.sdc
cfr_ihp_eco1_MACRO_LIBS = $(IHP_SRAM_LIBS)
cfr_ihp_eco1_SIM_MODELS = $(wildcard rtl/kit/ihp/model/*.v)

# Every copied file comes with the patched copy, and the bench data with the cases.
$(sort $(cfr_eco1_FILES) $(cfr_eco1_BENCH_FILES) $(cfr_ihp_eco1_FILES) $(cfr_ihp_eco1_BENCH_FILES)): \
    $(ECO1_SRC)/applied ;
$(sort $(cfr_eco1_BENCH_DATA) $(cfr_ihp_eco1_BENCH_DATA)): $(ECO1_SRC)/tests/cases/generated ;

cfr_eco1_EQUIV_NETLIST ?= $(BUILD)/cfr_eco1/synth/$(cfr_eco1_TOP).v
cfr_ihp_eco1_EQUIV_NETLIST ?= $(BUILD)/cfr_ihp_eco1/synth/$(cfr_ihp_eco1_TOP).v

$(eval $(call synthesis_rules,cfr_eco1))
$(eval $(call synthesis_rules,cfr_ihp_eco1))
$(eval $(call bench_rules,cfr_eco1))
$(eval $(call bench_rules,cfr_ihp_eco1))

.PHONY: eco1-synth eco1-synth-ihp eco1-bench eco1-bench-ihp
eco1-synth: $(BUILD)/cfr_eco1/synth/$(cfr_eco1_TOP).v
eco1-synth-ihp: $(BUILD)/cfr_ihp_eco1/synth/$(cfr_ihp_eco1_TOP).v
eco1-bench: $(BUILD)/cfr_eco1/bench/passed
eco1-bench-ihp: $(BUILD)/cfr_ihp_eco1/bench/passed

# The stamps read the copy, so it is made first.
$(BUILD)/cfr_eco1/synth/inputs.stamp $(BUILD)/cfr_ihp_eco1/synth/inputs.stamp: $(ECO1_SRC)/applied
$(BUILD)/cfr_eco1/bench/inputs.stamp $(BUILD)/cfr_ihp_eco1/bench/inputs.stamp: $(ECO1_SRC)/tests/cases/generated
