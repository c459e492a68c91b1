# Own checks of release 1.4's fixed layout and their bad inputs, read with eco/metal.mk (make GRADE=spare)

METAL_SPEF = $(METAL_FLOW)/finish.spef
METAL_RESET_BENCH = $(METAL_SRC)/tb/reset_x_tb.sv
METAL_BAD_DIR = $(METAL_CHECKS_DIR)/bad

# The checks read the fixed layout, its netlist and parasitics, and the patched sources and bench.
# Utilization is a figure of release 1.3's floorplan, which the metal-fix check holds unchanged, and
# the spare check runs with the connection list below rather than as an own check of release 1.3.
METAL_OWN_CHECKS = CHECKS_DIR=$(METAL_CHECKS_DIR) CHECKS_FLOW_DIR=$(METAL_FLOW) CHECKS_STAGE=6_final \
	CHECKS_SPEF=$(METAL_SPEF) RESET_NETLIST=$(METAL_FINAL).v RESET_RTL_FILES="$(METAL_RTL_FILES)" \
	RESET_BENCH=$(METAL_RESET_BENCH)
METAL_OWN_TARGETS = check-scan-shift check-reset-x check-slvt check-loop-groups

# The reset check's bad input swaps the reset synchronizer out of RTL_FILES, so the patched sources
# stand in for them.
METAL_OWN_BAD = $(METAL_OWN_CHECKS) RTL_FILES="$(METAL_RTL_FILES)"
METAL_OWN_BAD_TARGETS = check-scan-shift-bad check-reset-x-bad check-slvt-bad check-loop-groups-bad

check_listed_metal_fix = $(check_metal_fix) --connections $(METAL_CONNECTIONS)
check_used_spares = CHECK_SPARES_USED=$(METAL_CONNECTIONS) $(check_spares)
check_metal_floorplan = timeout $(CHECK_SECONDS) $(check_floorplan)

.PHONY: metal-check-inputs metal-check-floorplan metal-check-floorplan-bad metal-check-fix metal-check-fix-bad \
	metal-check-spares metal-check-spares-bad

metal-final-checks: metal-check-inputs
	$(MAKE) $(METAL_OWN_TARGETS) $(METAL_OWN_CHECKS)
	$(MAKE) metal-check-floorplan metal-check-fix metal-check-spares metal-taps

metal-final-checks-bad: metal-check-inputs
	$(MAKE) $(METAL_OWN_BAD_TARGETS) $(METAL_OWN_BAD)
	$(MAKE) metal-check-floorplan-bad metal-check-fix-bad metal-check-spares-bad metal-taps-bad

# Inputs
# The checks never start the fix's layout, which takes its own make target: a missing input fails them.
METAL_CHECK_INPUTS = $(METAL_FINAL).def $(METAL_FINAL).v $(METAL_SPEF) $(FINAL).def $(FLOW_DIR)/floorplan.def \
	$(METAL_CONNECTIONS) $(METAL_RESET_BENCH) $(METAL_RTL_FILES)

metal-check-inputs:
	@missing=0; for file in $(METAL_CHECK_INPUTS); do \
		test -s $$file || { echo "FAIL: $$file is missing or empty"; missing=1; }; \
	done; exit $$missing

# Floorplan and scan chains of the fixed layout against release 1.3's floorplan
metal-check-floorplan: metal-check-inputs
	@mkdir -p $(METAL_CHECKS_DIR)
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(METAL_FINAL).def \
	$(check_metal_floorplan) 2>&1 | tee $(METAL_CHECKS_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Bad input: the fixed layout with a mirrored bank, two north pins out of order and a wider die
metal-check-floorplan-bad: metal-check-inputs
	@mkdir -p $(METAL_BAD_DIR)
	$(PYTHON_EXE) $(CASES_DIR)/bad_floorplan.py $(METAL_FINAL).def $(METAL_BAD_DIR)/placed.def
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(METAL_BAD_DIR)/placed.def \
	$(check_metal_floorplan) > $(METAL_BAD_DIR)/floorplan.log 2>&1
	grep -q "bank 1 of lane pair .* is R0, not MY" $(METAL_BAD_DIR)/floorplan.log
	grep -q "north pins differ from the pin order file" $(METAL_BAD_DIR)/floorplan.log
	grep -q "die is (.*) um, not the frozen" $(METAL_BAD_DIR)/floorplan.log
	@echo "Floorplan check fails on the bad fixed layout, as it must"

# What the fix changed against release 1.3's final layout: no cell, pin or supply wire, and no net
# outside the connection list
metal-check-fix: metal-check-inputs
	@mkdir -p $(METAL_CHECKS_DIR)
	$(check_listed_metal_fix) --fix $(METAL_FINAL).def 2>&1 | tee $(METAL_CHECKS_DIR)/metal_fix.log; \
		test $${PIPESTATUS[0]} -eq 0

# Bad inputs: the fixed layout with one cell moved by a site, and with one wire of a net outside the
# list made longer
metal-check-fix-bad: metal-check-inputs
	@mkdir -p $(METAL_BAD_DIR)
	$(PYTHON_EXE) $(CASES_DIR)/metal_fix_moved.py $(METAL_FINAL).def $(METAL_BAD_DIR)/moved.def
	! $(check_listed_metal_fix) --fix $(METAL_BAD_DIR)/moved.def > $(METAL_BAD_DIR)/moved.log 2>&1
	@grep '^FAIL' $(METAL_BAD_DIR)/moved.log
	$(call expect_failure,$(METAL_BAD_DIR)/moved.log,'^FAIL: .* cell.* moved',Metal fix check (moved cell))
	$(PYTHON_EXE) $(CASES_DIR)/metal_fix_rerouted.py $(METAL_FINAL).def $(METAL_BAD_DIR)/rerouted.def \
		$(METAL_CONNECTIONS) > $(METAL_BAD_DIR)/rerouted.net
	! $(check_listed_metal_fix) --fix $(METAL_BAD_DIR)/rerouted.def > $(METAL_BAD_DIR)/rerouted.log 2>&1
	@grep '^FAIL' $(METAL_BAD_DIR)/rerouted.log
	@grep -q '^FAIL: [0-9]* nets\? outside the connection list rerouted' $(METAL_BAD_DIR)/rerouted.log || \
		{ echo "FAIL: $(METAL_BAD_DIR)/rerouted.log does not show the expected failure"; exit 1; }
	$(call expect_failure,$(METAL_BAD_DIR)/rerouted.log,"^  outside the list: $$(cat $(METAL_BAD_DIR)/rerouted.net)$(comma) shapes",Metal fix check (rerouted net))

# Spare cells with the connection list
metal-check-spares: metal-check-inputs
	@mkdir -p $(METAL_CHECKS_DIR)
	CHECK_DEF=$(METAL_FINAL).def $(check_used_spares) 2>&1 | tee $(METAL_CHECKS_DIR)/spares.log | grep -v '^\[INFO'; \
		test $${PIPESTATUS[0]} -eq 0

# Bad inputs
# Release 1.3's cases on group 22, which the fix uses, and on group 47, which it leaves complete, and
# two against the list: lane 7's first gate put back on its tie net, and an unlisted gate of group 22 on
# a signal net.
METAL_SPARE_FAULTS = missing loaded unchained data clock moved
METAL_USED_FAULTS = tied connected
METAL_SPARE_FAULT_TARGETS = $(addprefix metal-check-spares-bad-,$(METAL_SPARE_FAULTS) $(METAL_USED_FAULTS))

spare_fault_tied = spare_g44_nor0
spare_fault_tied_message = '^FAIL: listed pin [AB] of spare_g44_nor0 is on its group.s tie net, not on '
spare_fault_connected = spare_g22_nand1/A
spare_fault_connected_message = '^FAIL: input A of spare_g22_nand1 is on .*, not on its group.s tie net'

.PHONY: $(METAL_SPARE_FAULT_TARGETS)

metal-check-spares-bad: $(METAL_SPARE_FAULT_TARGETS)

$(METAL_SPARE_FAULT_TARGETS): metal-check-spares-bad-%: metal-check-inputs
	@mkdir -p $(METAL_BAD_DIR)/spares
	$(PYTHON_EXE) $(CASES_DIR)/spare_faults.py $(METAL_FINAL).def $(METAL_BAD_DIR)/spares/$*.def $* $(spare_fault_$*)
	! CHECK_DEF=$(METAL_BAD_DIR)/spares/$*.def $(check_used_spares) > $(METAL_BAD_DIR)/spares/$*.log 2>&1
	@grep '^FAIL' $(METAL_BAD_DIR)/spares/$*.log
	$(call expect_failure,$(METAL_BAD_DIR)/spares/$*.log,$(spare_fault_$*_message),Spare check with the list ($*))
