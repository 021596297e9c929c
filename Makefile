BUILD = build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
SIGNOFF = signoff
STAMP = $(PYTHON) scripts/stamp.py
# Misses of the project's own checks that stay, each with its reason, as signoff/pending lists sign-off's.
OWN_PENDING = signoff/own_pending

# On a workstation build/ is a link into a cache. A fresh checkout has none, so it gets a plain folder.
$(shell [ -e $(BUILD) ] || [ -L $(BUILD) ] || mkdir $(BUILD))

include tools/tools.mk
include model/cases.mk
TOOL_COMMANDS += $(SIGNOFF) $(PYTHON)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all bench bench-ihp synth synth-ihp floorplan place early signoff-ci check-floorplan check-tools equiv \
    equiv-ihp ci signoff clean FORCE eco1-signoff-ci eco1-equiv
all: synth synth-ihp

# DESIGN FILES
# json_get FILE, KEY[.KEY]: a value of the design JSON, lists joined by blanks.
json_get = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import functools, json, sys; \
    step = lambda value, key: value.get(key) if isinstance(value, dict) else [item[key] for item in value or []]; \
    value = functools.reduce(step, sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
    print(" ".join(map(str, value)) if isinstance(value, list) else "" if value is None else value)' $(1) $(2)))

# design_files NAME: the sources, clocks and bench of designs/NAME.json
define design_files
$(1)_JSON := designs/$(1).json
$(1)_TOP := $$(call json_get,designs/$(1).json,top)
$(1)_FILES := $$(call json_get,designs/$(1).json,files)
$(1)_INC := $$(call json_get,designs/$(1).json,inc)
$(1)_CLOCKS := $$(call json_get,designs/$(1).json,clocks.port)
$(1)_BENCH_FILES := $$(call json_get,designs/$(1).json,bench.files)
$(1)_BENCH_DATA := $$(call json_get,designs/$(1).json,bench.data)
endef

# KIT VIEWS
# The sky130 SRAM views limit address and mask pins to 0.04 ns, which no cell meets, and leave the data and enable
# pins at their 0.5 ns default. The run-time copy holds every SRAM input but the clocks to the limit that the
# specification derives from a driver beside the pins. The limit stands here, since the SDC can set a transition
# limit on ports, clocks and the design, not on the pins of a cell.
SRAM_INPUT_SLEW_NS = 0.20
SKY130_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_SRAM_LIBS = $(foreach macro,$(SKY130_SRAMS),$(BUILD)/kit/$(macro)_TT_1p8V_25C.lib)
IHP_SRAM_LIBS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(BUILD)/kit/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' \
	    -e '/^ *\(bus(\(addr[01]\|wmask0\|din0\))\|pin(\(csb[01]\|web0\))\) *{/a\        max_transition : $(SRAM_INPUT_SLEW_NS);' $< > $@
	! grep -q 'max_transition *: *0\.04' $@
	test $$(grep -c 'max_transition : $(SRAM_INPUT_SLEW_NS);' $@) -eq $$(grep -c '^ *\(bus(\(addr[01]\|wmask0\|din0\))\|pin(\(csb[01]\|web0\))\) *{' $<)

# DESIGNS
$(eval $(call design_files,cfr))
cfr_KIT = sky130
cfr_SDC = constraints/cfr_func.sdc
cfr_MACRO_LIBS = $(SKY130_SRAM_LIBS)
cfr_SIM_MODELS = $(wildcard rtl/kit/sky130/model/*.v)

$(eval $(call design_files,cfr_ihp))
cfr_ihp_KIT = ihp
cfr_ihp_SDC = constraints/cfr_func.sdc
cfr_ihp_MACRO_LIBS = $(IHP_SRAM_LIBS)
cfr_ihp_SIM_MODELS = $(wildcard rtl/kit/ihp/model/*.v)

# LAYOUT
# flow/layout.mk gives floorplan, place and check-floorplan. It may set EARLY_INPUT (the placed design),
# cfr_EQUIV_NETLIST (the flow's last netlist), CI_LAYOUT and SIGNOFF_LAYOUT.
NETLIST = $(BUILD)/cfr/synth/$(cfr_TOP).v
SDC = $(cfr_SDC)
MACRO_LIBS = $(cfr_MACRO_LIBS)
BUILD_DIR = $(BUILD)/cfr/pnr
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include scripts/checks.mk
else
floorplan place check-floorplan:
	@echo "$@: flow/layout.mk is missing, so there is no layout rule" >&2; exit 1
endif
EARLY_INPUT ?= $(NETLIST)
cfr_EQUIV_NETLIST ?= $(NETLIST)
cfr_ihp_EQUIV_NETLIST ?= $(BUILD)/cfr_ihp/synth/$(cfr_ihp_TOP).v
CI_LAYOUT ?= place check-floorplan
SIGNOFF_LAYOUT ?= place

# STAGES
$(eval $(call synthesis_rules,cfr))
$(eval $(call synthesis_rules,cfr_ihp))
$(eval $(call equivalence_rules,cfr))
$(eval $(call equivalence_rules,cfr_ihp))
$(eval $(call bench_rules,cfr))
$(eval $(call bench_rules,cfr_ihp))

# RELEASE 1.1
include eco/eco1.mk
include eco/r14.mk
include eco/r15.mk
include formal/r15.mk
ifneq ($(wildcard flow/layout.mk),)
ifndef VIEWS_ONLY
include flow/eco1.mk
cfr_eco1_EQUIV_NETLIST = $(ECO1_DIR)/final.v
include flow/r12.mk
include flow/r13.mk
include flow/r14.mk
include flow/r15.mk
include scripts/clock.mk
include scripts/trunk.mk
include scripts/skew.mk
include scripts/power_window.mk
include scripts/scan_paths.mk
endif
endif
$(eval $(call equivalence_rules,cfr_eco1))
$(eval $(call equivalence_rules,cfr_ihp_eco1))

synth: $(NETLIST)
synth-ihp: $(BUILD)/cfr_ihp/synth/$(cfr_ihp_TOP).v
equiv: $(BUILD)/cfr/equiv/passed
eco1-equiv: $(BUILD)/cfr_eco1/equiv/passed
equiv-ihp: $(BUILD)/cfr_ihp/equiv/passed
bench: $(BUILD)/cfr/bench/passed
bench-ihp: $(BUILD)/cfr_ihp/bench/passed

# SIGN-OFF
SIGNOFF_CI_CHECKS = lock,design,bench

early: $(EARLY_INPUT) synth-ihp
	$(SIGNOFF) run signoff/cfr.toml --early $(EARLY_INPUT) --out $(BUILD)/signoff/cfr.early
	$(SIGNOFF) run signoff/cfr_ihp.toml --early $(BUILD)/cfr_ihp/synth/$(cfr_ihp_TOP).v --out $(BUILD)/signoff/cfr_ihp.early

signoff-ci:
	$(SIGNOFF) run signoff/cfr.toml --only $(SIGNOFF_CI_CHECKS),coverage,mutants --out $(BUILD)/signoff/cfr.ci
	$(SIGNOFF) run signoff/cfr_ihp.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_ihp.ci

eco1-signoff-ci: eco1-sources eco1-cases
	$(SIGNOFF) run signoff/cfr_eco1.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_eco1.ci
	$(SIGNOFF) run signoff/cfr_ihp_eco1.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/cfr_ihp_eco1.ci

# Release 1.0 is built and signed off first, then the ECO of release 1.1 on its database, then release 1.2's second
# layout of release 1.1, release 1.3's layout of it with spare cells, release 1.4's metal-only change on that and
# release 1.5's base-layer respin.
# The clock targets take the clock power from each layout's sign-off run.
ECO1_SIGNOFF_INPUTS = eco1-final eco1-frozen eco1-check-floorplan eco1-checks eco1-handoff eco1-synth-ihp eco1-cases
R12_SIGNOFF_INPUTS = r12-final r12-regions r12-check-floorplan r12-checks r12-handoff r12-compare-lef
R13_SIGNOFF_INPUTS = r13-final r13-regions r13-check-floorplan r13-checks r13-handoff r13-compare-lef
R14_SIGNOFF_INPUTS = r14-final r14-gds r14-masks r14-check-floorplan r14-checks r14-handoff r14-compare-lef r14-equiv \
    r14-mutants r14-synth-ihp r14-cases
R15_SIGNOFF_INPUTS = r15-final r15-regions r15-check-floorplan r15-checks r15-handoff r15-compare-lef r15-equiv \
    r15-gate-proofs r15-mutants r15-synth-ihp r15-cases

signoff: $(SIGNOFF_LAYOUT) synth-ihp checks handoff
	$(SIGNOFF) run signoff/cfr.toml
	$(SIGNOFF) run signoff/cfr_ihp.toml --only design,bench,size,gatesim
	$(MAKE) --no-print-directory $(ECO1_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/cfr_eco1.toml
	$(SIGNOFF) run signoff/cfr_ihp_eco1.toml --only design,bench,size,gatesim
	$(MAKE) --no-print-directory $(R12_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/cfr_r12.toml
	$(MAKE) --no-print-directory $(R13_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/cfr_r13.toml
	$(MAKE) --no-print-directory $(R14_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/cfr_r14.toml
	$(SIGNOFF) run signoff/cfr_ihp_r14.toml --only design,bench,size,gatesim
	$(MAKE) --no-print-directory $(R15_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/cfr_r15.toml
	$(SIGNOFF) run signoff/cfr_ihp_r15.toml --only design,bench,size,gatesim
	$(MAKE) --no-print-directory r12-clock eco1-clock r13-clock r14-clock r15-clock

# CI
# Every step runs, also after a failure, and its log stays in build/ci. The last line counts them. The steps run in
# lanes. The first synthesizes, then lays out release 1.0's, 1.2's, 1.3's and 1.5's designs side by side, each on its
# own share of the cores, while the patched source copies and their bench cases are written; the lane check and
# sign-off's own checks of release 1.0, which need only the sources, run beside it. The other lanes, each a release's
# steps in their own order, then run at most CI_LANE_JOBS at a time, the longest first, so that the cores are kept
# busy but not oversubscribed. No two lanes may build the same file: scripts/ci_lanes.py fails where, from an empty
# build folder, the commands that two lanes' steps would run (make -n), less those of the first lane, share one.
CI_FIRST = check-tools synth synth-ihp eco1-synth ci-layouts
CI_BESIDE_FIRST = ci-lanes signoff-ci
CI_LANE_r15 = r15-signoff-ci r15-gate-proofs r15-enable-proofs r15-mutants
CI_LANE_r10 = $(CI_LAYOUT) early equiv checks handoff
CI_LANE_r14_layout = r14-route r14-early r14-final r14-equiv r14-check-floorplan
CI_LANE_r11 = eco1-signoff-ci eco1-layout eco1-equiv eco1-check-floorplan
CI_LANE_r13 = r13-signoff-ci r13-early r13-equiv r13-check-floorplan
CI_LANE_r12 = r12-signoff-ci r12-early r12-equiv r12-check-floorplan
CI_LANE_r15_layout = r15-early r15-equiv r15-check-floorplan
CI_LANE_r14 = r14-signoff-ci r14-mutants
CI_LANES = r15 r10 r14_layout r11 r13 r12 r15_layout r14
CI_LANE_JOBS = 5
CI_STEPS = $(CI_FIRST) $(CI_BESIDE_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_LAYOUT_THREADS = 4

.PHONY: ci-lanes ci-layouts
ci-lanes: scripts/ci_lanes.py
	$(PYTHON) scripts/ci_lanes.py --jobs 4

ci-layouts:
	$(MAKE) --no-print-directory -j7 PNR_THREADS=$(CI_LAYOUT_THREADS) $(BUILD_DIR)/final.odb $(R12_DIR)/final.odb \
	    $(R13_DIR)/final.odb $(R15_DIR)/final.odb eco1-sources eco1-cases r14-sources r14-cases r15-sources r15-cases

# ci_lane STEPS: runs the steps in order, each into its own log, and adds a line a step to the results.
define ci_lane
for step in $(1); do \
    started=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then result=PASS; \
    else result=FAIL; tail -30 $(BUILD)/ci/$$step.log; fi; \
    echo "$$result $$step $$(( $$(date +%s) - started )) s" | tee -a $(BUILD)/ci/results.txt; \
done
endef

.PHONY: ci-lane-%
ci-lane-%:
	@$(call ci_lane,$(CI_LANE_$*))

ci:
	@mkdir -p $(BUILD)/ci
	@: > $(BUILD)/ci/results.txt
	@ci_started=$$(date +%s); \
	    { $(call ci_lane,$(CI_BESIDE_FIRST)) } & \
	    { $(call ci_lane,$(CI_FIRST)) }; \
	    wait; \
	    printf '%s\n' $(CI_LANES) | xargs -P $(CI_LANE_JOBS) -I LANE $(MAKE) --no-print-directory ci-lane-LANE; \
	    echo "steps took $$(( $$(date +%s) - ci_started )) s"
	@test "$$(wc -l < $(BUILD)/ci/results.txt)" -eq $(words $(CI_STEPS)) || \
	    { echo "FAIL ci: $(words $(CI_STEPS)) steps, $$(wc -l < $(BUILD)/ci/results.txt) results"; exit 1; }
	@passed=$$(grep -c '^PASS' $(BUILD)/ci/results.txt); failed=$$(grep -c '^FAIL' $(BUILD)/ci/results.txt); \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)/cfr $(BUILD)/cfr_ihp $(BUILD)/kit $(BUILD)/ci $(BUILD)/signoff $(BUILD)/eco1 $(BUILD)/cfr_eco1 \
	    $(BUILD)/cfr_ihp_eco1 $(BUILD)/cfr_r12 $(BUILD)/cfr_r13 $(BUILD)/r14 $(BUILD)/cfr_r14 $(BUILD)/cfr_ihp_r14 \
	    $(BUILD)/r15 $(BUILD)/cfr_r15 $(BUILD)/cfr_ihp_r15

FORCE:
