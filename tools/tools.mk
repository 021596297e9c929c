# COMMANDS
SYNTH_THREADS ?= 8
SYNTH_HIERARCHY ?= across
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -no_init -exit -threads $(PNR_THREADS)
PNR_HOOKS = tools/pnr_hooks.tcl
SIM = poppy sim
EQUIV = eqcheck

SYNTH_VERSION = $(shell $(SYNTH) --version)
SIM_VERSION = $(shell $(SIM) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# EQUIVALENCE SETTINGS
# Scan is compared in functional mode: scan_en held low, and the scan outputs, which only the stitched netlist
# drives, taken off both designs.
EQUIV_HOLD = scan_en=0
EQUIV_REMOVE = scan_out

# SYNTHESIS RULES
# $(1) names the design. The Makefile gives $(1)_KIT, _TOP, _FILES, _INC, _SDC, _MACRO_LIBS.
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.stamp: FORCE $$($(1)_JSON) $$($(1)_MACRO_LIBS)
	@$$(STAMP) $$@ --set 'kit=$$($(1)_KIT)' --set 'top=$$($(1)_TOP)' --set 'files=$$($(1)_FILES)' \
	    --set 'include=$$($(1)_INC)' --set 'macros=$$($(1)_MACRO_LIBS)' --set 'hierarchy=$$(SYNTH_HIERARCHY)' \
	    --set 'version=$$(SYNTH_VERSION)' \
	    $$(SYNTH_SCRIPT) $$($(1)_SDC) $$($(1)_FILES) $$($(1)_MACRO_LIBS)

$(BUILD)/$(1)/synth/$$($(1)_TOP).v: $(BUILD)/$(1)/synth/inputs.stamp
	printf '%s\n' $$($(1)_FILES) > $$(@D)/files.f
	$$(SYNTH) $$(SYNTH_SCRIPT) -kit $$($(1)_KIT) -top $$($(1)_TOP) -files $$(@D)/files.f -sdc $$($(1)_SDC) \
	    -out $$(@D) -include '$$($(1)_INC)' -macro_libs '$$($(1)_MACRO_LIBS)' -hierarchy $$(SYNTH_HIERARCHY) \
	    -threads $$(SYNTH_THREADS) \
	    > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $$(@D)/synth.log || true
endef

# EQUIVALENCE RULES
# $(1) names the design, whose $(1)_EQUIV_NETLIST is proved equal to its RTL. The checker refuses inputs in its own
# folder and paths through links, so it runs in the folder's real path with the inputs one folder below.
define equivalence_rules
$(BUILD)/$(1)/equiv/inputs.stamp: FORCE $(BUILD)/$(1)/synth/$$($(1)_TOP).v $$($(1)_EQUIV_NETLIST)
	@$$(STAMP) $$@ --set 'hold=$$(EQUIV_HOLD)' --set 'remove=$$(EQUIV_REMOVE)' --set 'clocks=$$($(1)_CLOCKS)' \
	    --set 'version=$$(EQUIV_VERSION)' --set 'wall=$$(EQUIV_WALL_S)' \
	    tools/equiv_job.py $$($(1)_FILES) $(BUILD)/$(1)/synth/$$($(1)_TOP).v $$($(1)_EQUIV_NETLIST)

$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/equiv/inputs.stamp
	rm -f $$@
	mkdir -p $$(@D)/reference
	$$(SYNTH) ref --top $$($(1)_TOP) $$(addprefix --lib ,$$(file <$(BUILD)/$(1)/synth/liberty.txt)) \
	    $$(addprefix -I ,$$($(1)_INC)) $$(addprefix --remove-port ,$$(EQUIV_REMOVE)) \
	    -o $$(@D)/reference/ref.v --findings $$(@D)/reference/ref.v.findings $$($(1)_FILES) \
	    > $$(@D)/reference/ref.log 2>&1 || { cat $$(@D)/reference/ref.log; exit 1; }
	$$(PYTHON) tools/equiv_job.py --folder $$(@D) --top $$($(1)_TOP) --reference $$(@D)/reference/ref.v \
	    --netlist $$($(1)_EQUIV_NETLIST) --stages $(BUILD)/$(1)/synth/stages \
	    $$(addprefix --lib ,$$(file <$(BUILD)/$(1)/synth/liberty.txt)) $$(addprefix --clock ,$$($(1)_CLOCKS)) \
	    $$(addprefix --hold ,$$(EQUIV_HOLD)) $$(addprefix --remove-port ,$$(EQUIV_REMOVE)) \
	    --wall $$(EQUIV_WALL_S) --threads $$(EQUIV_THREADS)
	cd $$(@D) && cd "$$$$(pwd -P)" && $$(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$$$?; grep -h 'Verdict' eqcheck.log run.log | tail -1; exit $$$$status
	touch $$@
endef

# BENCH RULES
# $(1) names the design, whose bench runs on its RTL with the models of its kit cells and macros, $(1)_SIM_MODELS.
define bench_rules
$(BUILD)/$(1)/bench/inputs.stamp: FORCE $$($(1)_JSON)
	@$$(STAMP) $$@ --set 'version=$$(SIM_VERSION)' tools/bench.py $$($(1)_JSON) $$($(1)_FILES) \
	    $$($(1)_BENCH_FILES) $$($(1)_BENCH_DATA) $$($(1)_SIM_MODELS)

$(BUILD)/$(1)/bench/passed: $(BUILD)/$(1)/bench/inputs.stamp
	rm -f $$@
	$$(PYTHON) tools/bench.py --design $$($(1)_JSON) --out $$(@D) --sim '$$(SIM)' \
	    $$(addprefix --model ,$$($(1)_SIM_MODELS))
	touch $$@
endef

# TOOL CHECK
# The Makefile adds the other commands that it needs.
TOOL_COMMANDS = $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))

check-tools:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
	@$(firstword $(SYNTH)) --version
	@$(firstword $(PNR)) --version
	@$(firstword $(SIM)) --version
	@$(firstword $(EQUIV)) --version
