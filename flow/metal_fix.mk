# A practice metal-only fix on release 1.3's routed layout (make spare-metal-fix and the like). It is no
# release: it shows how a fix uses a spare group, and what the router and the sign-off make of it.

FIX_DIR = $(BUILD)/fix
FIX_FLOW = $(FIX_DIR)/flow
FIX_FINAL = $(FIX_FLOW)/6_final
FIX_CONFIG = signoff/$(LEVEL)_fix.toml

.PHONY: metal-fix metal-fix-check metal-fix-check-bad metal-fix-equiv metal-fix-signoff

metal-fix: $(FIX_FINAL).gds metal-fix-check

$(FIX_FLOW)/metal_fix.hash: $(FLOW_DIR)/finish.odb FORCE
	$(call update_hash,$@,$(FINAL).odb flow/metal_fix.tcl $(STAGE_COMMON),$(metal_fix_vars) $(GRADE_VARS))

$(FIX_FLOW)/metal_fix.odb: $(FIX_FLOW)/metal_fix.hash
	@mkdir -p $(FIX_FLOW)/logs $(FIX_FLOW)/reports
	FLOW_STAGE=metal_fix FLOW_INPUT=$(FINAL).odb FLOW_DIR=$(FIX_FLOW) \
	$(run_stage) flow/metal_fix.tcl 2>&1 | tee $(FIX_FLOW)/logs/metal_fix.log; test $${PIPESTATUS[0]} -eq 0

$(FIX_FINAL).gds: $(FIX_FLOW)/metal_fix.odb flow/merge_gds.py
	@mkdir -p $(FIX_DIR)/gds
	$(call merge_gds,$(FIX_FINAL).def,$(FIX_DIR)/gds)

# What the fix changed against the release's final layout: no cell, pin or supply wire may differ, and
# the wires that did are counted by layer.
check_metal_fix = timeout $(CHECK_SECONDS) $(PYTHON_EXE) scripts/check_metal_fix.py --base $(FINAL).def \
	--fix-layers $(METAL_FIX_LAYERS)

metal-fix-check: $(FIX_FLOW)/metal_fix.odb
	@mkdir -p $(FIX_DIR)/checks
	$(check_metal_fix) --fix $(FIX_FINAL).def 2>&1 | tee $(FIX_DIR)/checks/metal_fix.log; test $${PIPESTATUS[0]} -eq 0

# Bad input: the fixed layout with one cell moved by one site, which a metal-only fix may not do
metal-fix-check-bad: $(FIX_FLOW)/metal_fix.odb
	@mkdir -p $(FIX_DIR)/checks/bad
	$(PYTHON_EXE) $(CASES_DIR)/metal_fix_moved.py $(FIX_FINAL).def $(FIX_DIR)/checks/bad/moved.def
	! $(check_metal_fix) --fix $(FIX_DIR)/checks/bad/moved.def > $(FIX_DIR)/checks/bad/moved.log 2>&1
	@grep '^FAIL' $(FIX_DIR)/checks/bad/moved.log
	$(call expect_failure,$(FIX_DIR)/checks/bad/moved.log,'^FAIL: .* cell.* moved',Metal fix check)

# Equivalence of the fixed netlist with the patched RTL, scan enable low
metal-fix-equiv: $(FIX_FLOW)/metal_fix.odb
	$(call check_netlist,$(FIX_FLOW)/metal_fix.equiv.v,$(SYNTH_DIR)/stages,$(RTL_FILES),fix/equiv)

# The whole sign-off of the fixed layout, against the same locked limits
metal-fix-signoff: metal-fix design
	$(signoff_run) $(FIX_CONFIG) --record --out $(FIX_DIR)/signoff/$(LEVEL)_fix
