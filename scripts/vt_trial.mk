# Threshold voltage trial of release 1.6
# The routed layout (the ECO stage's database) is finished once more without the swap, in a folder of
# its own. The sign-off's power check then reads both final layouts at the workload, and the swap is
# worth keeping only if it saves at least VT_TRIAL_MIN_SAVING_MW of logic power.

VT_TRIAL_DIR = $(BUILD)/no_swap
VT_TRIAL_SIGNOFF = $(SIGNOFF_DIR)/vt_trial
VT_TRIAL_MIN_SAVING_MW = 0.1

.PHONY: vt-trial

$(VT_TRIAL_DIR)/finish.odb: $(FLOW_DIR)/eco.odb flow/finish.tcl $(STAGE_COMMON)
	@mkdir -p $(VT_TRIAL_DIR)/logs $(VT_TRIAL_DIR)/reports
	FLOW_STAGE=finish FLOW_INPUT=$(FLOW_DIR)/eco.odb FLOW_DIR=$(VT_TRIAL_DIR) \
	$(run_stage) flow/finish.tcl 2>&1 | tee $(VT_TRIAL_DIR)/logs/finish.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call final_rules,$(VT_TRIAL_DIR),$(VT_TRIAL_DIR)/gds,$(VT_TRIAL_DIR)/views))

# Logic power of the layout without the swap and with it, from one power check each
vt_trial_power = $(PYTHON_EXE) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	print(figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"])'

vt-trial: $(FLOW_DIR)/6_final.gds $(VT_TRIAL_DIR)/6_final.gds $(BUILD)/design.json
	$(signoff_run) $(SIGNOFF_CONFIG) --only power -D flow=$(VT_TRIAL_DIR) --out $(VT_TRIAL_SIGNOFF)/without
	$(signoff_run) $(SIGNOFF_CONFIG) --only power --out $(VT_TRIAL_SIGNOFF)/with
	without=$$($(vt_trial_power) $(VT_TRIAL_SIGNOFF)/without/report.json) && \
	with=$$($(vt_trial_power) $(VT_TRIAL_SIGNOFF)/with/report.json) && \
	$(PYTHON_EXE) -c 'import sys; without, with_swap, bar = map(float, sys.argv[1:]); \
		saving = without - with_swap; \
		print(f"Logic power without the swap {without:.3f} mW, with it {with_swap:.3f} mW, saving {saving:.3f} mW; " \
		      + ("keep the swap" if saving >= bar else f"under {bar} mW, so the swap goes off"))' \
		$$without $$with $(VT_TRIAL_MIN_SAVING_MW) | tee $(VT_TRIAL_SIGNOFF)/result.txt
