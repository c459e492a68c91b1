# Release 1.4's RTL in lockstep with release 1.5's, every register compared in every bench run

LOCKSTEP_DIR = build/lockstep
LOCKSTEP_SRC = build/power/src
LOCKSTEP_REFERENCE_SRC = build/metal/src
LOCKSTEP_SHADOW = tests/bench/drq_lockstep.sv
LOCKSTEP_MODEL = $(LOCKSTEP_SRC)/tb/drq_model.sv
LOCKSTEP_GATED_REGISTERS = 4492
LOCKSTEP_CPUS ?=

LOCKSTEP_RTL = $(sort $(wildcard $(LOCKSTEP_SRC)/rtl/*.sv))
LOCKSTEP_REFERENCE_RTL = $(sort $(wildcard $(LOCKSTEP_REFERENCE_SRC)/rtl/*.sv))

# Release 1.4's copy
# Every module of the copy takes the suffix _r14, so that both releases elaborate side by side.
LOCKSTEP_COPY = $(patsubst $(LOCKSTEP_REFERENCE_SRC)/rtl/%.sv,$(LOCKSTEP_DIR)/r14/%.sv,$(LOCKSTEP_REFERENCE_RTL))

$(LOCKSTEP_DIR)/r14/%.sv: $(LOCKSTEP_REFERENCE_SRC)/rtl/%.sv scripts/lockstep.mk
	@mkdir -p $(dir $@)
	sed -E 's/\<(drq(_[a-z0-9_]+)?)\>/\1_r14/g' $< > $@.new
	@grep -qE '^module drq(_[a-z0-9_]+)?_r14\>' $@.new || { echo "FAIL: no renamed module in $@"; rm -f $@.new; exit 1; }
	mv $@.new $@

# Bad copy of release 1.5
# The active set's gate opens on s3_switch only, so the bias loaded at s2_switch is lost.
LOCKSTEP_BAD_RTL = $(patsubst $(LOCKSTEP_SRC)/rtl/%.sv,$(LOCKSTEP_DIR)/bad/rtl/%.sv,$(LOCKSTEP_RTL))
LOCKSTEP_BAD_RUN = drq_tb.workload

$(LOCKSTEP_DIR)/bad/rtl/%.sv: $(LOCKSTEP_SRC)/rtl/%.sv scripts/lockstep.mk
	@mkdir -p $(dir $@)
	cp $< $@

$(LOCKSTEP_DIR)/bad/rtl/drq_requantize.sv: $(LOCKSTEP_SRC)/rtl/drq_requantize.sv scripts/lockstep.mk
	@mkdir -p $(dir $@)
	sed -E 's/\(s2_switch \|\| s3_switch\)/(s3_switch)/' $< > $@.new
	@! cmp -s $< $@.new || { echo "FAIL: the active set's gate enable was not found in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

# Runs (scripts/bench_runs.mk)
LOCKSTEP_BENCHES = $(BENCH_RUN_BENCHES)
LOCKSTEP_RUNS = $(BENCH_RUNS)

lockstep_bench_file = $(call bench_run_file,$(1),$(LOCKSTEP_SRC))
lockstep_sim = $(if $(LOCKSTEP_CPUS),taskset -c $(LOCKSTEP_CPUS)) $(simulate) -f $(2)/$(call bench_run_field,$(1),1).f \
	--top $(call bench_run_field,$(1),1) $(call bench_run_plusargs,$(1))

# File lists
# The cell models hold the clock gate (tb/ICGx1_ASAP7_75t_L.sv), which both copies instantiate.
LOCKSTEP_INPUTS = $(LOCKSTEP_RTL) $(LOCKSTEP_MODEL) $(LOCKSTEP_SHADOW) $(RTL_MODELS) \
	$(foreach bench,$(LOCKSTEP_BENCHES),$(call lockstep_bench_file,$(bench)))

# $(1): folder of the lists, $(2): release 1.5's RTL
define lockstep_lists
	$(need_simulator)
	@test -n '$(LOCKSTEP_RTL)' -a -n '$(LOCKSTEP_REFERENCE_RTL)' || { echo "FAIL: no RTL under $(LOCKSTEP_SRC)/rtl or $(LOCKSTEP_REFERENCE_SRC)/rtl"; exit 1; }
	@test -n '$(filter tb/ICGx1_ASAP7_75t_L.sv,$(RTL_MODELS))' || { echo "FAIL: the clock gate model is not among the RTL models"; exit 1; }
	@missing=0; for file in $(LOCKSTEP_INPUTS) $(LOCKSTEP_COPY) $(2); do \
		test -s $$file || { echo "FAIL: $$file is missing or empty"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(1)
	@$(foreach bench,$(LOCKSTEP_BENCHES),printf '%s\n' $(RTL_MODELS) $(2) $(LOCKSTEP_COPY) $(LOCKSTEP_MODEL) \
		$(call lockstep_bench_file,$(bench)) $(LOCKSTEP_SHADOW) > $(1)/$(bench).f;)
endef

.PHONY: power-lockstep power-lockstep-bad lockstep-inputs $(addprefix lockstep-run-,$(LOCKSTEP_RUNS))

lockstep-inputs: $(LOCKSTEP_COPY)
	$(call lockstep_lists,$(LOCKSTEP_DIR),$(LOCKSTEP_RTL))

# One run
# A run never stops the others. Its exit status and run time are kept beside its log, and
# power-lockstep judges every run once all have ended.
$(addprefix lockstep-run-,$(LOCKSTEP_RUNS)): lockstep-run-%: lockstep-inputs
	@rm -f $(LOCKSTEP_DIR)/$*.log $(LOCKSTEP_DIR)/$*.status $(LOCKSTEP_DIR)/$*.seconds
	@start=$$(date +%s); \
		$(call simulation,$(call lockstep_sim,$*,$(LOCKSTEP_DIR)),$(LOCKSTEP_DIR)/$*.log,0); \
		echo $$? > $(LOCKSTEP_DIR)/$*.status; \
		echo $$(( $$(date +%s) - start )) > $(LOCKSTEP_DIR)/$*.seconds

# All runs
# A run passes with exit status 0, a passing bench, no mismatch and a summary line with edges of both
# clocks, registers compared and every register of the gated groups among them.
lockstep_clean = ^LOCKSTEP: [1-9][0-9]* edges \([1-9][0-9]* of core_clk, [1-9][0-9]* of apb_clk\), [1-9][0-9]* registers compared \($(LOCKSTEP_GATED_REGISTERS) in gated groups\), 0 mismatches

power-lockstep: $(addprefix lockstep-run-,$(LOCKSTEP_RUNS))
	@failed=0; \
	for run in $(LOCKSTEP_RUNS); do \
		log=$(LOCKSTEP_DIR)/$$run.log; \
		status=$$(cat $(LOCKSTEP_DIR)/$$run.status 2>/dev/null); \
		if [ ! -s $$log ] || [ -z "$$status" ]; then verdict="FAIL: no log or exit status"; \
		elif [ "$$status" != 0 ]; then verdict="FAIL: exit status $$status"; \
		elif ! grep -q '^BENCH PASS' $$log; then verdict="FAIL: the bench did not pass"; \
		elif grep -q 'LOCKSTEP MISMATCH\|LOCKSTEP FAIL' $$log; then verdict="FAIL: the copies differ"; \
		elif ! grep -qE '$(lockstep_clean)' $$log; then verdict="FAIL: no clean LOCKSTEP line"; \
		else verdict=PASS; fi; \
		[ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
		printf '%-28s %-6s %4ss  %s\n' $$run "$$verdict" "$$(cat $(LOCKSTEP_DIR)/$$run.seconds 2>/dev/null)" \
			"$$(grep -m 1 '^LOCKSTEP: ' $$log 2>/dev/null | sed 's/^LOCKSTEP: //')"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: $$failed of $(words $(LOCKSTEP_RUNS)) lockstep runs fail"; exit 1; fi; \
	echo "Release 1.5 matches release 1.4 on every register in all $(words $(LOCKSTEP_RUNS)) runs"

# Bad input
power-lockstep-bad: $(LOCKSTEP_COPY) $(LOCKSTEP_BAD_RTL)
	$(call lockstep_lists,$(LOCKSTEP_DIR)/bad,$(LOCKSTEP_BAD_RTL))
	! $(call simulation,$(call lockstep_sim,$(LOCKSTEP_BAD_RUN),$(LOCKSTEP_DIR)/bad),$(LOCKSTEP_DIR)/bad/$(LOCKSTEP_BAD_RUN).log,4)
	@grep -m 3 'LOCKSTEP MISMATCH' $(LOCKSTEP_DIR)/bad/$(LOCKSTEP_BAD_RUN).log
	$(call expect_failure,$(LOCKSTEP_DIR)/bad/$(LOCKSTEP_BAD_RUN).log,'LOCKSTEP MISMATCH: g_lane\[[0-7]\]\.u_lane\.u_requantize\.active_bias ',Lockstep check)
