# RELEASE 1.4 SOURCES
# Release 1.4 adds the peak-drop status bits as a metal-only change on release 1.3. Its patches follow release 1.1's
# on a copy in the build folder, and the twice-patched model writes the copy's cases.
R14_SRC = $(BUILD)/r14/src
R14_PATCHES = $(ECO1_PATCHES) eco/r14/rtl.patch $(wildcard eco/r14/model.patch eco/r14/bench.patch)

.PHONY: r14-sources r14-cases
r14-sources: $(R14_SRC)/applied
r14-cases: $(R14_SRC)/tests/cases/generated

$(R14_SRC)/inputs.stamp: FORCE $(R14_PATCHES) $(ECO1_SOURCES)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(R14_PATCHES) $(ECO1_SOURCES)

$(R14_SRC)/applied: $(R14_SRC)/inputs.stamp
	rm -rf $(R14_SRC)/rtl $(R14_SRC)/model $(R14_SRC)/tb $(R14_SRC)/tests
	mkdir -p $(R14_SRC)/tests
	cp -r rtl model tb $(R14_SRC)/
	cp -r tests/gate $(R14_SRC)/tests/
	for patch in $(R14_PATCHES); do \
	    patch -d $(R14_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	touch $@

$(R14_SRC)/tests/cases/generated: $(R14_SRC)/applied
	rm -rf $(@D)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(R14_SRC)/model/gen_cases.py --out $(@D) > $(R14_SRC)/cases.log 2>&1 \
	    || { tail -20 $(R14_SRC)/cases.log; exit 1; }
	touch $@

# DESIGNS
$(eval $(call design_files,cfr_r14))
cfr_r14_KIT = sky130
cfr_r14_SDC = constraints/cfr_func.sdc
cfr_r14_MACRO_LIBS = $(SKY130_SRAM_LIBS)
cfr_r14_SIM_MODELS = $(wildcard rtl/kit/sky130/model/*.v)

$(eval $(call design_files,cfr_ihp_r14))
cfr_ihp_r14_KIT = ihp
cfr_ihp_r14_SDC = constraints/cfr_func.sdc
cfr_ihp_r14_MACRO_LIBS = $(IHP_SRAM_LIBS)
cfr_ihp_r14_SIM_MODELS = $(wildcard rtl/kit/ihp/model/*.v)

$(sort $(cfr_r14_FILES) $(cfr_r14_BENCH_FILES) $(cfr_ihp_r14_FILES) $(cfr_ihp_r14_BENCH_FILES)): $(R14_SRC)/applied ;
$(sort $(cfr_r14_BENCH_DATA) $(cfr_ihp_r14_BENCH_DATA)): $(R14_SRC)/tests/cases/generated ;

cfr_r14_EQUIV_NETLIST ?= $(BUILD)/cfr_r14/synth/$(cfr_r14_TOP).v
cfr_ihp_r14_EQUIV_NETLIST ?= $(BUILD)/cfr_ihp_r14/synth/$(cfr_ihp_r14_TOP).v

$(eval $(call synthesis_rules,cfr_r14))
$(eval $(call synthesis_rules,cfr_ihp_r14))
$(eval $(call bench_rules,cfr_r14))
$(eval $(call bench_rules,cfr_ihp_r14))

.PHONY: r14-synth r14-synth-ihp r14-bench r14-bench-ihp
r14-synth: $(BUILD)/cfr_r14/synth/$(cfr_r14_TOP).v
r14-synth-ihp: $(BUILD)/cfr_ihp_r14/synth/$(cfr_ihp_r14_TOP).v
r14-bench: $(BUILD)/cfr_r14/bench/passed
r14-bench-ihp: $(BUILD)/cfr_ihp_r14/bench/passed

$(BUILD)/cfr_r14/synth/inputs.stamp $(BUILD)/cfr_ihp_r14/synth/inputs.stamp: $(R14_SRC)/applied
$(BUILD)/cfr_r14/bench/inputs.stamp $(BUILD)/cfr_ihp_r14/bench/inputs.stamp: $(R14_SRC)/tests/cases/generated

# MUTANTS OF THE CHANGE
# Each fault of eco/r14/mutants.toml is applied alone to a copy of the patched RTL, and the runs that play the
# drop_status case must fail on every one.
R14_MUTANT_JOBS ?= 4

.PHONY: r14-mutants
r14-mutants: $(R14_SRC)/tests/cases/generated
	$(PYTHON) scripts/r14_mutants.py --design $(cfr_r14_JSON) --patch eco/r14/rtl.patch --mutants eco/r14/mutants.toml \
	    --source $(R14_SRC) --case drop_status --out $(BUILD)/r14/mutants --sim '$(SIM)' \
	    $(addprefix --model ,$(cfr_r14_SIM_MODELS)) --jobs $(R14_MUTANT_JOBS)
