# Release 1.5: release 1.4's function with clock gates on the registers that load seldom, laid out anew
# with release 1.3's floorplan and spare scheme. Read with GRADE=power; every result lies under build/power.

# Patched copy of release 1.4's sources
# The relu and clip patches are applied first (build/metal/src), then this release's patch.
POWER_BASE = build/metal/src
POWER_PATCH = eco/power.patch
POWER_COPIED_FILES = $(shell find $(POWER_BASE) -type f 2>/dev/null | sort)

.PHONY: src

src: $(BUILD)/design.json

$(BUILD)/src.hash: $(POWER_BASE)/design.json FORCE
	$(call update_hash,$@,$(POWER_PATCH) $(POWER_COPIED_FILES),)

$(GRADE_SOURCES)/design.json: $(BUILD)/src.hash
	rm -rf $(GRADE_SOURCES)
	mkdir -p $(GRADE_SOURCES)
	cp -r $(POWER_BASE)/. $(GRADE_SOURCES)/
	patch --no-backup-if-mismatch --forward --batch -p1 -d $(GRADE_SOURCES) -i $(abspath $(POWER_PATCH))

$(SYNTH_DIR)/inputs.hash: $(GRADE_SOURCES)/design.json

# Clock gates, clock tree, hold cells and threshold voltages of a layout stage, such as
# make power-gates-global_route. GATES_FLOW_DIR reads another release's stage, such as build/spare/flow.
GATES_FLOW_DIR ?= $(FLOW_DIR)

gates-%: flow/power_report.tcl
	test -f $(GATES_FLOW_DIR)/$*.odb
	FLOW_STAGE=power_gates_$* FLOW_INPUT=$(GATES_FLOW_DIR)/$*.odb FLOW_DIR=$(GATES_FLOW_DIR) \
	POWER_REPORT=$(GATES_FLOW_DIR)/reports/power_gates_$*.rpt \
	$(run_stage) flow/power_report.tcl 2>&1 | tee $(GATES_FLOW_DIR)/logs/power_gates_$*.log; test $${PIPESTATUS[0]} -eq 0

# Power by unit and register group of a sign-off run folder (POWER_RUN), with each register group's
# clock-pin power apart. Release 1.4's sign-off run is the baseline.
POWER_RUN ?= build/metal/signoff/drq_metal

.PHONY: groups

groups: scripts/power_pins.tcl scripts/power_groups.py
	test -f $(POWER_RUN)/power/instances.tsv -a -f $(POWER_RUN)/power/clocks.log
	POWER_RUN=$(POWER_RUN) POWER_PINS_TSV=$(POWER_RUN)/power/pins.tsv \
		$(openroad_check) scripts/power_pins.tcl > $(POWER_RUN)/power/pins.log 2>&1 \
		|| { grep -v STA-1212 $(POWER_RUN)/power/pins.log | tail -5; exit 1; }
	$(PYTHON_EXE) scripts/power_groups.py $(POWER_RUN)/power/pins.tsv $(POWER_RUN)/power/clocks.log \
		--instances $(POWER_RUN)/power/instances.tsv | tee $(POWER_RUN)/power/groups.txt
