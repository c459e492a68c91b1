# Enables of release 1.5's clock gates, held against release 1.4's RTL in every bench run

POWER_ENABLES_DIR = build/power_enables
POWER_ENABLES_SRC = build/metal/src
POWER_ENABLES_CHECKER = tests/bench/drq_gate_enables.sv
POWER_ENABLES_RTL = $(sort $(wildcard $(POWER_ENABLES_SRC)/rtl/*.sv))
POWER_ENABLES_MODEL = $(POWER_ENABLES_SRC)/tb/drq_model.sv
POWER_ENABLES_KINDS = 11

# Runs (scripts/bench_runs.mk)
POWER_ENABLES_BENCHES = $(BENCH_RUN_BENCHES)
POWER_ENABLES_RUNS = $(BENCH_RUNS)
POWER_ENABLES_BAD_RUN = drq_tb.workload

power_enables_bench_file = $(call bench_run_file,$(1),$(POWER_ENABLES_SRC))
power_enables_sim = $(simulate) $(2) -f $(POWER_ENABLES_DIR)/$(call bench_run_field,$(1),1).f \
	--top $(call bench_run_field,$(1),1) $(call bench_run_plusargs,$(1))

.PHONY: power-enables power-enables-bad power-enables-inputs $(addprefix power-enables-run-,$(POWER_ENABLES_RUNS))

# Inputs and file lists
POWER_ENABLES_INPUTS = $(POWER_ENABLES_RTL) $(POWER_ENABLES_MODEL) $(POWER_ENABLES_CHECKER) $(RTL_MODELS) \
	$(foreach bench,$(POWER_ENABLES_BENCHES),$(call power_enables_bench_file,$(bench)))

power-enables-inputs:
	$(need_simulator)
	@test -n '$(POWER_ENABLES_RTL)' || { echo "FAIL: no RTL under $(POWER_ENABLES_SRC)/rtl"; exit 1; }
	@missing=0; for file in $(POWER_ENABLES_INPUTS); do \
		test -s $$file || { echo "FAIL: $$file is missing or empty"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(POWER_ENABLES_DIR)
	@$(foreach bench,$(POWER_ENABLES_BENCHES),printf '%s\n' $(RTL_MODELS) $(POWER_ENABLES_RTL) $(POWER_ENABLES_MODEL) \
		$(call power_enables_bench_file,$(bench)) $(POWER_ENABLES_CHECKER) > $(POWER_ENABLES_DIR)/$(bench).f;)

# One run
# A run never stops the others here. Its exit status is kept beside its log, and power-enables
# judges every run once all have ended.
$(addprefix power-enables-run-,$(POWER_ENABLES_RUNS)): power-enables-run-%: power-enables-inputs
	@rm -f $(POWER_ENABLES_DIR)/$*.log $(POWER_ENABLES_DIR)/$*.status
	@$(call simulation,$(call power_enables_sim,$*),$(POWER_ENABLES_DIR)/$*.log,0); \
		echo $$? > $(POWER_ENABLES_DIR)/$*.status

# All runs
# A run passes with exit status 0, a passing bench, no failed hold check and a summary line for every
# gate kind with at least one edge checked.
power-enables: $(addprefix power-enables-run-,$(POWER_ENABLES_RUNS))
	@failed=0; \
	for run in $(POWER_ENABLES_RUNS); do \
		log=$(POWER_ENABLES_DIR)/$$run.log; \
		status=$$(cat $(POWER_ENABLES_DIR)/$$run.status 2>/dev/null); \
		checked=$$(grep -cE '^GATE ENABLES: .* checked [1-9][0-9]* edges with enable low, 0 failed' $$log 2>/dev/null); \
		if [ ! -s $$log ] || [ -z "$$status" ]; then verdict="FAIL: no log or exit status"; \
		elif [ "$$status" != 0 ]; then verdict="FAIL: exit status $$status"; \
		elif ! grep -q '^BENCH PASS' $$log; then verdict="FAIL: the bench did not pass"; \
		elif grep -q 'GATE ENABLE FAIL' $$log; then verdict="FAIL: a hold check failed"; \
		elif [ "$$checked" != $(POWER_ENABLES_KINDS) ]; then \
			verdict="FAIL: $$checked of $(POWER_ENABLES_KINDS) gate kinds checked and clean"; \
		else verdict=PASS; fi; \
		[ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
		printf '%-32s %s\n' $$run "$$verdict"; \
	done; \
	grep -h '^GATE ENABLES: .* checked' $(addprefix $(POWER_ENABLES_DIR)/,$(addsuffix .log,$(POWER_ENABLES_RUNS))) | \
		sed -E 's/^GATE ENABLES: (.*) checked ([0-9]+) edges.*/\1|\2/' | \
		awk -F'|' '{ if (!($$1 in edges)) order[++kinds] = $$1; edges[$$1] += $$2 } \
			END { for (k = 1; k <= kinds; k++) printf "total: %s checked %d edges with enable low\n", order[k], edges[order[k]] }'; \
	if [ $$failed -ne 0 ]; then echo "FAIL: $$failed of $(words $(POWER_ENABLES_RUNS)) gate enable runs fail"; exit 1; fi; \
	echo "Gate enables hold in all $(words $(POWER_ENABLES_RUNS)) runs"

# Bad input: the next parameter set's enable without the field load, which misses every field word.
power-enables-bad: power-enables-inputs
	@mkdir -p $(POWER_ENABLES_DIR)/bad
	! $(call simulation,$(call power_enables_sim,$(POWER_ENABLES_BAD_RUN),+define+DRQ_GATE_ENABLES_BAD),$(POWER_ENABLES_DIR)/bad/$(POWER_ENABLES_BAD_RUN).log,14)
	@grep -m 3 'GATE ENABLE FAIL' $(POWER_ENABLES_DIR)/bad/$(POWER_ENABLES_BAD_RUN).log
	$(call expect_failure,$(POWER_ENABLES_DIR)/bad/$(POWER_ENABLES_BAD_RUN).log,'GATE ENABLE FAIL: next parameter set of .*u_requantize changed with its enable low',Gate enable check)
