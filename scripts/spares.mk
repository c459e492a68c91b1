# Spare cell groups: their check on a layout, its bad inputs and the hand-off list of the final layout

SPARES_CHECK_DIR = $(CHECKS_DIR)/spares
check_spares = $(openroad_check) scripts/check_spares.tcl

.PHONY: check-spares check-spares-bad spare-list spare-picture

check-spares: $(CHECKS_LAYOUT)
	@mkdir -p $(SPARES_CHECK_DIR)
	CHECK_DEF=$(CHECKS_DEF) $(check_spares) 2>&1 | tee $(SPARES_CHECK_DIR)/$(CHECKS_STAGE).log | grep -v '^\[INFO'; \
		test $${PIPESTATUS[0]} -eq 0

# Bad inputs
# Each case is made from the checked layout by one change to one group, and must fail with its own
# message. Group 22 lies beside lane pair 1 in the middle row, and group 47 in the north-east corner,
# where no other group covers the corner once it has gone.
SPARE_FAULTS = missing loaded unchained data clock moved
SPARE_FAULT_TARGETS = $(addprefix check-spares-bad-,$(SPARE_FAULTS))

spare_fault_missing = spare_g22_nand1
spare_fault_missing_message = '^FAIL: spare_g22_nand1 is missing'
spare_fault_loaded = spare_g22_nand0/Y
spare_fault_loaded_message = '^FAIL: output Y of spare_g22_nand0 is on net .*, which has [0-9]* load'
spare_fault_unchained = spare_g22_flop1
spare_fault_unchained_message = '^FAIL: spare_g22_flop1 is on no scan chain'
spare_fault_data = spare_g22_flop0
spare_fault_data_message = '^FAIL: D of spare_g22_flop0 is on .*, not on its scan input'
spare_fault_clock = spare_g22_flop0
spare_fault_clock_message = '^FAIL: spare_g22_flop0 is clocked from core_clk, not from lane[0-9].accumulate'
spare_fault_moved = spare_g47
spare_fault_moved_message = '^FAIL: point .* um from the nearest complete group'

.PHONY: $(SPARE_FAULT_TARGETS)

check-spares-bad: $(SPARE_FAULT_TARGETS)

$(SPARE_FAULT_TARGETS): check-spares-bad-%: $(CHECKS_LAYOUT)
	@mkdir -p $(SPARES_CHECK_DIR)/bad
	$(PYTHON_EXE) $(CASES_DIR)/spare_faults.py $(CHECKS_DEF) $(SPARES_CHECK_DIR)/bad/$*.def $* $(spare_fault_$*)
	! CHECK_DEF=$(SPARES_CHECK_DIR)/bad/$*.def $(check_spares) > $(SPARES_CHECK_DIR)/bad/$*.log 2>&1
	@grep '^FAIL' $(SPARES_CHECK_DIR)/bad/$*.log
	$(call expect_failure,$(SPARES_CHECK_DIR)/bad/$*.log,$(spare_fault_$*_message),Spare check ($*))

# Hand-off list of the spare cells, for a later metal-only fix
SPARE_LIST = $(VIEWS_DIR)/$(DESIGN_TOP)_spares.csv

spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(FLOW_DIR)/finish.odb scripts/spare_list.tcl scripts/scan_trace.tcl
	@mkdir -p $(dir $@)
	SPARE_LIST_DEF=$(FLOW_DIR)/6_final.def SPARE_LIST_FILE=$@.new $(openroad_check) scripts/spare_list.tcl \
		> $(dir $@)spare_list.log 2>&1 || { tail -5 $(dir $@)spare_list.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -3 $(dir $@)spare_list.log

# Picture of the groups among the macros, for the documents
SPARE_PICTURE = $(GDS_DIR)/$(DESIGN_TOP)_spares.png

spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FLOW_DIR)/finish.odb flow/spare_picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_FILE=$@ \
	openroad -no_init -no_splash -exit flow/spare_picture.tcl 2>&1 | tee $(dir $@)spare_picture.log; \
		test $${PIPESTATUS[0]} -eq 0
