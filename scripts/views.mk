# Read-back of the hand-off views, as the block's user will read them

VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
VIEWS_DEF = $(FLOW_DIR)/6_final.def

# Folder of the views that the checks read
CHECKED_VIEWS ?= $(VIEWS_DIR)
VIEWS_LEF = $(CHECKED_VIEWS)/$(DESIGN_TOP).lef

check_views = $(openroad_check) scripts/check_views.tcl
# A grade that replaces an earlier release in the chip floorplan keeps that release's size and pins
# (FOOTPRINT_LEF). One with its own size keeps the pin names, directions and edges of PIN_REFERENCE_LEF.
check_abstract = timeout $(CHECK_SECONDS) $(PYTHON_EXE) scripts/check_abstract.py --def $(VIEWS_DEF) \
	--gds $(CHECKED_VIEWS)/$(DESIGN_TOP).gds --tech $(KLAYOUT_TECH_FILE) --north-pins $(NORTH_PIN_ORDER) --top $(DESIGN_TOP) \
	$(if $(FOOTPRINT_LEF),--reference-lef $(FOOTPRINT_LEF)) $(if $(PIN_REFERENCE_LEF),--reference-pins $(PIN_REFERENCE_LEF))

# The target names take the Makefile's corners, so the file is included after they are set.
ifeq ($(VIEW_CORNERS),)
$(error scripts/views.mk is included before VIEW_CORNERS is set)
endif
VIEWS_BLOCK_TARGETS = $(addprefix views-block-,$(VIEW_CORNERS))
VIEWS_TIMING_TARGETS = $(addprefix check-views-timing-,$(VIEW_CORNERS))

.PHONY: check-views check-views-bad check-views-abstract $(VIEWS_BLOCK_TARGETS) $(VIEWS_TIMING_TARGETS)

# The checks take the views and the final layout as they stand, without remaking them, so that a
# check never starts the flow. A missing file fails the check.
check-views: $(VIEWS_TIMING_TARGETS) check-views-abstract

# Timing
# The routed block is timed first, and the model is then timed in a wrapper against its figures.
$(VIEWS_BLOCK_TARGETS): views-block-%:
	@mkdir -p $(VIEWS_CHECK_DIR)
	CHECK_CORNER=$* CHECK_PART=block CHECK_DIR=$(VIEWS_CHECK_DIR) CHECK_DEF=$(VIEWS_DEF) \
	CHECK_SPEF=$(CHECKED_VIEWS)/$(DESIGN_TOP)_$*.spef $(check_views) > $(VIEWS_CHECK_DIR)/block_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_CHECK_DIR)/block_$*.log; exit 1; }
	@grep '^Reference' $(VIEWS_CHECK_DIR)/block_$*.log

$(VIEWS_TIMING_TARGETS): check-views-timing-%: views-block-%
	CHECK_CORNER=$* CHECK_PART=view CHECK_DIR=$(VIEWS_CHECK_DIR) CHECK_LEF=$(VIEWS_LEF) \
	CHECK_LIB=$(CHECKED_VIEWS)/$(DESIGN_TOP)_$*.lib $(check_views) 2>&1 | tee $(VIEWS_CHECK_DIR)/view_$*.log \
		| grep -v '^\[INFO\|STA-1212\|ORD-2056\|^  fake'; test $${PIPESTATUS[0]} -eq 0

# Abstract and GDS
check-views-abstract:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(check_abstract) --lef $(VIEWS_LEF) --handoff-north-pins $(CHECKED_VIEWS)/$(DESIGN_TOP)_north_pins.txt \
		2>&1 | tee $(VIEWS_CHECK_DIR)/abstract.log; test $${PIPESTATUS[0]} -eq 0

# Bad inputs: the slow model without the setup arc of one drain_data bit, and the abstract without the
# wb_valid pin. The footprint and the pin reference lose wb_valid in the same way.
views_missing_arc = '^FAIL: drain_inputs setup: 1 of [0-9]* ports have no path in the view$(comma) such as drain_data\[100\]'

check-views-bad: views-block-slow
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	$(PYTHON_EXE) $(CASES_DIR)/views_arc_removed.py $(CHECKED_VIEWS)/$(DESIGN_TOP)_slow.lib \
		$(VIEWS_CHECK_DIR)/bad/$(DESIGN_TOP)_slow.lib 'drain_data[100]' setup_rising
	cp $(VIEWS_CHECK_DIR)/block_slow.txt $(VIEWS_CHECK_DIR)/bad/
	! CHECK_CORNER=slow CHECK_PART=view CHECK_DIR=$(VIEWS_CHECK_DIR)/bad CHECK_LEF=$(VIEWS_LEF) \
		CHECK_LIB=$(VIEWS_CHECK_DIR)/bad/$(DESIGN_TOP)_slow.lib $(check_views) > $(VIEWS_CHECK_DIR)/bad/timing.log 2>&1
	@grep '^FAIL' $(VIEWS_CHECK_DIR)/bad/timing.log
	$(call expect_failure,$(VIEWS_CHECK_DIR)/bad/timing.log,$(views_missing_arc),Timing read-back of the views)
	$(PYTHON_EXE) $(CASES_DIR)/views_pin_removed.py $(VIEWS_LEF) $(VIEWS_CHECK_DIR)/bad/$(DESIGN_TOP).lef wb_valid
	! $(check_abstract) --lef $(VIEWS_CHECK_DIR)/bad/$(DESIGN_TOP).lef > $(VIEWS_CHECK_DIR)/bad/abstract.log 2>&1
	@grep '^FAIL' $(VIEWS_CHECK_DIR)/bad/abstract.log
	$(call expect_failure,$(VIEWS_CHECK_DIR)/bad/abstract.log,'^FAIL: DEF pin wb_valid has no LEF pin',Abstract check)
ifneq ($(FOOTPRINT_LEF),)
	$(PYTHON_EXE) $(CASES_DIR)/views_pin_removed.py $(FOOTPRINT_LEF) $(VIEWS_CHECK_DIR)/bad/footprint.lef wb_valid
	! $(check_abstract:$(FOOTPRINT_LEF)=$(VIEWS_CHECK_DIR)/bad/footprint.lef) --lef $(VIEWS_LEF) \
		> $(VIEWS_CHECK_DIR)/bad/footprint.log 2>&1
	@grep '^FAIL' $(VIEWS_CHECK_DIR)/bad/footprint.log
	$(call expect_failure,$(VIEWS_CHECK_DIR)/bad/footprint.log,'pin wb_valid is in only one of',Footprint check)
endif
ifneq ($(PIN_REFERENCE_LEF),)
	$(PYTHON_EXE) $(CASES_DIR)/views_pin_removed.py $(PIN_REFERENCE_LEF) $(VIEWS_CHECK_DIR)/bad/pin_reference.lef wb_valid
	! $(check_abstract:$(PIN_REFERENCE_LEF)=$(VIEWS_CHECK_DIR)/bad/pin_reference.lef) --lef $(VIEWS_LEF) \
		> $(VIEWS_CHECK_DIR)/bad/pin_reference.log 2>&1
	@grep '^FAIL' $(VIEWS_CHECK_DIR)/bad/pin_reference.log
	$(call expect_failure,$(VIEWS_CHECK_DIR)/bad/pin_reference.log,'^FAIL: pin wb_valid is not a pin of',Pin reference check)
endif
