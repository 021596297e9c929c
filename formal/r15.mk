# CLOCK-GATE PROOFS
# The gate proofs run on release 1.4's RTL, before the gates exist: with a gate's planned enable low, its group keeps
# its value, or its pulse-table port is deselected and not written. The generator sum register gated by the busy bits
# must fail, and the widened enable must pass. The enable proofs run on release 1.5's RTL and hold each new gate's
# enable, test enable and clocks to the plan. Each task stands with the result that it must give.
R15_FORMAL = formal/r15
R15_PROOF_DIR = $(BUILD)/r15/proofs
R15_PROOF_JOBS ?= 4
R15_PROOF_WALL_S ?= 600
R15_GATE_PROOFS = register_hold:PASS register_read_data:PASS stage1_tables:PASS stage2_tables:PASS \
    sum_busy:FAIL sum_widened:PASS
R15_ENABLE_PROOFS = registers:PASS tables:PASS tables_ihp:PASS
FORMAL_COMMANDS = sby yosys yices-smt2

.PHONY: r15-gate-proofs r15-enable-proofs r15-mutants
r15-gate-proofs: $(R14_SRC)/applied
	$(call run_proofs,gates,$(R14_SRC)/rtl,$(R15_GATE_PROOFS))

r15-enable-proofs: $(R15_SRC)/applied
	$(call run_proofs,enables,$(R15_SRC)/rtl,$(R15_ENABLE_PROOFS))

# run_proofs NAME, RTL, TASK:RESULT...: runs formal/r15/NAME.sby on the RTL folder and prints a line per task. A task
# that times out, stays undecided or fails to run leaves another status than its own, so the rule fails. Each task
# gets its own sby call, since sby's job server stalled the remaining tasks of a call once one had failed.
define run_proofs
	@for command in $(FORMAL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
	@rm -rf $(R15_PROOF_DIR)/$(1)_*
	@mkdir -p $(R15_PROOF_DIR)
	@printf '%s\n' $(foreach task,$(3),$(firstword $(subst :, ,$(task)))) | \
	    RTL=$(abspath $(2)) FORMAL=$(abspath $(R15_FORMAL)) xargs -P $(R15_PROOF_JOBS) -I '{}' \
	    timeout $(R15_PROOF_WALL_S) sby -f -j 1 -d $(R15_PROOF_DIR)/$(1)_{} $(R15_FORMAL)/$(1).sby {} \
	    > $(R15_PROOF_DIR)/$(1).log 2>&1; \
	status=0; \
	for task in $(3); do \
	    name=$${task%:*}; expected=$${task#*:}; folder=$(R15_PROOF_DIR)/$(1)_$$name; \
	    result=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
	    seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$folder/logfile.txt 2>/dev/null); \
	    verdict=ok; [ "$$result" = "$$expected" ] || { verdict=UNEXPECTED; status=1; }; \
	    printf '%-10s %-8s %-20s %-8s expected %-5s %4s s\n' $$verdict $(1) $$name "$${result:-NONE}" $$expected \
	        "$${seconds:--}"; \
	done; \
	exit $$status
endef

# MUTANTS OF THE CHANGE
# Each fault of eco/r15/mutants.toml is applied alone to a copy of the patched RTL. The whole release 1.4 bench runs
# on it, on the kit whose files hold the fault, and so do the enable proofs; one of them must fail.
R15_MUTANT_JOBS ?= 4

r15-mutants: $(R15_SRC)/tests/cases/generated
	$(PYTHON) scripts/r15_mutants.py --patch eco/r15/rtl.patch --mutants eco/r15/mutants.toml --source $(R15_SRC) \
	    --design $(cfr_r15_JSON) --models '$(cfr_r15_SIM_MODELS)' \
	    --design $(cfr_ihp_r15_JSON) --models '$(cfr_ihp_r15_SIM_MODELS)' \
	    --proofs $(R15_FORMAL)/enables.sby --out $(BUILD)/r15/mutants --sim '$(SIM)' --jobs $(R15_MUTANT_JOBS)
