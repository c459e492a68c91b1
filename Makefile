# Tetepare-DRQ build

SHELL = /bin/bash

DESIGN_TOP = drq
RTL_FILES = $(sort $(wildcard rtl/*.sv))

BUILD = build
SYNTH_DIR = $(or $(SHARED_SYNTH_DIR),$(BUILD)/synth)
FLOW_DIR = $(BUILD)/flow

.DEFAULT_GOAL := all

empty :=
space := $(empty) $(empty)
comma := ,

include flow/settings.mk

# Release 1.2, the 1.2 GHz speed grade, is made by this file run once more with GRADE=1200, and release
# 1.3, the layout with spare cells, with GRADE=spare. Their settings come after the flow's and put every
# result under build/1200 and build/spare.
LEVEL = $(DESIGN_TOP)
GRADE_MAKE = $(MAKE) GRADE=1200
ifneq ($(GRADE),)
include flow/settings_$(GRADE).mk
endif

include tools/tools.mk
include scripts/checks.mk

export DESIGN_TOP

.PHONY: all synth floorplan place cts route eco finish gds picture views equiv check-floorplan check-floorplan-bad ci-flow ci ci-checks-bad signoff \
	readme-picture tool-versions FORCE
ifeq ($(GRADE),)
all: gds picture views eco-gds eco-views grade spare metal power area
else
all: gds picture views design
endif

# A stage is redone only when the content of its inputs or settings changes. Each target depends on a
# hash file that is rewritten only when the hash differs, and make then compares dates as usual.
define update_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(foreach var,$(3),$(var)=$($(var)))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(wildcard $(dir $(SDC_FILE))*.sdc)

synth: $(SYNTH_NETLIST)

# A level whose synthesis would repeat another's takes that netlist, which the other level's rules make.
ifeq ($(SHARED_SYNTH_DIR),)
$(SYNTH_DIR)/inputs.hash: FORCE
	$(call update_hash,$@,$(SYNTH_INPUTS),$(synth_vars) $(GRADE_VARS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	$(synthesize) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
endif

# Layout stages
STAGES = floorplan tapcell pdn $(SPARE_STAGE) scan_swap global_place scan_stitch resize detail_place \
	cts global_route detail_route eco $(VT_STAGE) finish
STAGE_COMMON = flow/load.tcl flow/checks.tcl flow/reports.tcl $(wildcard $(dir $(SDC_FILE))*.sdc)

floorplan_input = $(SYNTH_NETLIST)
floorplan_files += $(NORTH_PIN_ORDER)
tapcell_input = $(FLOW_DIR)/floorplan.odb
pdn_input = $(FLOW_DIR)/tapcell.odb
scan_swap_input = $(FLOW_DIR)/$(lastword pdn $(SPARE_STAGE)).odb
global_place_input = $(FLOW_DIR)/scan_swap.odb
scan_stitch_input = $(FLOW_DIR)/global_place.odb
resize_input = $(FLOW_DIR)/scan_stitch.odb
detail_place_input = $(FLOW_DIR)/resize.odb
cts_input = $(FLOW_DIR)/detail_place.odb
global_route_input = $(FLOW_DIR)/cts.odb
detail_route_input = $(FLOW_DIR)/global_route.odb
eco_input = $(FLOW_DIR)/detail_route.odb
finish_input = $(FLOW_DIR)/$(lastword eco $(VT_STAGE)).odb
ifneq ($(SPARE_STAGE),)
$(SPARE_STAGE)_input = $(FLOW_DIR)/pdn.odb
endif
ifneq ($(VT_STAGE),)
$(VT_STAGE)_input = $(FLOW_DIR)/eco.odb
endif

define stage_rules
$(FLOW_DIR)/$(1).hash: $$($(1)_input) FORCE
	$$(call update_hash,$$@,$$($(1)_input) flow/$(1).tcl $$($(1)_files) $(STAGE_COMMON),$$($(1)_vars) $$(GRADE_VARS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	FLOW_STAGE=$(1) FLOW_INPUT=$$($(1)_input) FLOW_DIR=$(FLOW_DIR) \
	$$(run_stage) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# Global route demand at the spare groups, which detailed routing waits for
ifneq ($(SPARE_STAGE),)
$(SPARE_CONGESTION_REPORT): $(FLOW_DIR)/global_route.odb flow/spare_congestion.tcl
	FLOW_INPUT=$< $(run_stage) flow/spare_congestion.tcl 2>&1 | tee $(FLOW_DIR)/logs/spare_congestion.log; \
		test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/detail_route.hash: $(SPARE_CONGESTION_REPORT)
endif

floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/detail_place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/detail_route.odb
eco: $(FLOW_DIR)/eco.odb

# Final layout
FINAL = $(FLOW_DIR)/6_final
GDS_DIR = $(BUILD)/gds
PYTHON_EXE ?= python3

finish: $(FLOW_DIR)/finish.odb
gds: $(FINAL).gds

# GDS, picture and hand-off views of a final layout, from its flow folder into a folder for the GDS
# merge and the picture and a folder of views. Each corner's timing model comes from a session of
# its own.
VIEW_CORNERS = slow fast
view_files = $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN_TOP)_$(corner).lib $(1)/$(DESIGN_TOP)_$(corner).spef) \
	$(1)/$(DESIGN_TOP).lef $(1)/$(DESIGN_TOP).v $(1)/$(DESIGN_TOP).sdc \
	$(1)/$(DESIGN_TOP)_shift.sdc $(1)/$(DESIGN_TOP).gds $(1)/$(DESIGN_TOP)_north_pins.txt

# GDS of a final layout: its DEF ($(1)) merged with the cells' layouts into the target, with the log in
# a folder ($(2))
merge_gds = $(PYTHON_EXE) flow/merge_gds.py --def $(1) --tech $(KLAYOUT_TECH_FILE) \
	--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	--allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_TOP) --out $@ 2>&1 | tee $(2)/merge.log; \
	test $${PIPESTATUS[0]} -eq 0

define final_rules
$(1)/6_final.gds: $(1)/finish.odb flow/merge_gds.py
	@mkdir -p $(2)
	$$(call merge_gds,$(1)/6_final.def,$(2))

# Picture of the routed block, drawn offscreen
$(2)/$(DESIGN_TOP).png: $(1)/finish.odb flow/picture.tcl
	@mkdir -p $(2)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/6_final.def PICTURE_FILE=$$@ \
	openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(2)/picture.log; test $$$${PIPESTATUS[0]} -eq 0

$(3)/$(DESIGN_TOP)_%.lib $(3)/$(DESIGN_TOP)_%.spef: $(1)/finish.odb flow/views.tcl flow/checks.tcl \
		$(wildcard $(dir $(SDC_FILE))*.sdc)
	@mkdir -p $(3)
	VIEW_CORNER=$$* VIEWS_DIR=$(3) FLOW_INPUT=$(1)/6_final.odb \
	$$(run_stage) flow/views.tcl 2>&1 | tee $(3)/$$*.log; test $$$${PIPESTATUS[0]} -eq 0

$(3)/$(DESIGN_TOP).lef: $(1)/finish.odb flow/views.tcl
	@mkdir -p $(3)
	VIEW_CORNER=abstract VIEWS_DIR=$(3) FLOW_INPUT=$(1)/6_final.odb \
	$$(run_stage) flow/views.tcl 2>&1 | tee $(3)/abstract.log; test $$$${PIPESTATUS[0]} -eq 0

$(3)/$(DESIGN_TOP).v: $(1)/finish.odb
	@mkdir -p $(3)
	cp $(1)/6_final.v $$@

$(3)/$(DESIGN_TOP).sdc: $(1)/finish.odb
	@mkdir -p $(3)
	cp $(1)/6_final.func.sdc $$@

$(3)/$(DESIGN_TOP)_shift.sdc: $(1)/finish.odb
	@mkdir -p $(3)
	cp $(1)/6_final.shift.sdc $$@

$(3)/$(DESIGN_TOP).gds: $(1)/6_final.gds
	@mkdir -p $(3)
	cp $$< $$@

$(3)/$(DESIGN_TOP)_north_pins.txt: $$(NORTH_PIN_ORDER)
	@mkdir -p $(3)
	cp $$< $$@
endef

PICTURE = $(GDS_DIR)/$(DESIGN_TOP).png
VIEWS_DIR = $(BUILD)/views
VIEWS = $(call view_files,$(VIEWS_DIR))

picture: $(PICTURE)
views: $(VIEWS)

$(eval $(call final_rules,$(FLOW_DIR),$(GDS_DIR),$(VIEWS_DIR)))

# The README's pictures, scaled down from those of the layouts of releases 1.3, 1.5 and 1.6, and the
# map of release 1.3's spare groups
README_PICTURE = doc/images/$(DESIGN_TOP).png
SPARES_PICTURE = doc/images/$(DESIGN_TOP)_spares.png
POWER_PICTURE = doc/images/$(DESIGN_TOP)_power.png
AREA_PICTURE = doc/images/$(DESIGN_TOP)_area.png

readme-picture: spare power area
	@mkdir -p $(dir $(README_PICTURE))
	convert $(BUILD)/spare/gds/$(DESIGN_TOP).png -resize 1000x -colors 64 $(README_PICTURE)
	convert $(BUILD)/spare/gds/$(DESIGN_TOP)_spares.png -resize 1000x -colors 16 $(SPARES_PICTURE)
	convert $(BUILD)/power/gds/$(DESIGN_TOP).png -resize 1000x -colors 64 $(POWER_PICTURE)
	convert $(BUILD)/area/gds/$(DESIGN_TOP).png -resize 1000x -colors 64 $(AREA_PICTURE)

include scripts/views.mk
ifeq ($(GRADE),)
include eco/eco.mk
include scripts/bench_runs.mk
include scripts/power_enables.mk
include scripts/lockstep.mk
endif
ifneq ($(SPARE_STAGE),)
include scripts/spares.mk
ifeq ($(GRADE),spare)
include flow/metal_fix.mk
include eco/metal.mk
endif
ifeq ($(GRADE),power)
include eco/power.mk
endif
ifeq ($(GRADE),area)
include scripts/vt_trial.mk
endif
own-checks: check-spares
own-checks-bad: check-spares-bad
views: $(SPARE_LIST)
picture: $(SPARE_PICTURE)
endif

# Floorplan and scan check, on the last placed DEF
CHECK_STAGE ?= detail_place
check_floorplan = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/$(CHECK_STAGE).def \
	$(check_floorplan) 2>&1 | tee $(FLOW_DIR)/reports/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# The check must fail on a layout with a mirrored bank, two north pins out of order and a wider die.
# Where the pins are held to a reference layout, it must also fail on one with a drain pin moved along
# the edge, and against a channel east of the parameter macro wider than the layout's.
check-floorplan-bad: $(FLOW_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(FLOW_DIR)/bad
	python3 tests/cases/bad_floorplan.py $(FLOW_DIR)/$(CHECK_STAGE).def $(FLOW_DIR)/bad/placed.def
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/bad/placed.def \
	$(check_floorplan) > $(FLOW_DIR)/bad/check.log 2>&1
	grep -q "bank 1 of lane pair .* is R0, not MY" $(FLOW_DIR)/bad/check.log
	grep -q "north pins differ from the pin order file" $(FLOW_DIR)/bad/check.log
	grep -q "die is (.*) um, not the frozen" $(FLOW_DIR)/bad/check.log
	@echo "Floorplan check fails on the bad layout, as it must"
ifneq ($(CHECK_PIN_REFERENCE_DEF),)
	python3 tests/cases/drain_pin_moved.py $(FLOW_DIR)/$(CHECK_STAGE).def $(FLOW_DIR)/bad/pin_moved.def
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/bad/pin_moved.def \
	$(check_floorplan) > $(FLOW_DIR)/bad/pin_moved.log 2>&1
	grep -q "north pin drain_data\[37\] is at x .* um, not at the reference's" $(FLOW_DIR)/bad/pin_moved.log
	@echo "Floorplan check fails on the layout with a drain pin moved, as it must"
	! PARAM_RAM_CHANNEL=40 CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/$(CHECK_STAGE).def \
	$(check_floorplan) > $(FLOW_DIR)/bad/channel.log 2>&1
	grep -q "the channel east of the parameter macro is .* um wide, less than" $(FLOW_DIR)/bad/channel.log
	@echo "Floorplan check fails against a wider channel than the layout's, as it must"
endif

# Equivalence of a layout netlist against its RTL, from the netlist, the synthesis stages, the RTL
# files and a run folder under build/. The checker runs in the real folder behind the build link,
# with its inputs one folder below.
export EQUIV_JOB = $(equiv_job)

define check_netlist
	set -e; run=$$(cd $(BUILD) && pwd -P)/$(4); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(1) $$run/in/net.v; \
	cp -r $(2) $$run/in/stages; \
	$(write_reference) -o $$run/in/ref.v $(3); \
	printf '%s\n' "$$EQUIV_JOB" > $$run/job.yaml; \
	cd $$run && $(check_equivalence)
endef

# The last netlist of the flow
EQUIV_STAGE ?= scan_stitch

equiv: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	$(call check_netlist,$(FLOW_DIR)/$(EQUIV_STAGE).equiv.v,$(SYNTH_DIR)/stages,$(RTL_FILES),equiv)

# Continuous integration: synthesis, the flow through global placement and scan stitching with its
# checks, the equivalence check and the floorplan check, and for release 1.6 the utilization check
ci-flow:
	$(MAKE) synth
	$(MAKE) $(FLOW_DIR)/scan_stitch.odb
	$(MAKE) check-floorplan CHECK_STAGE=scan_stitch
	$(MAKE) check-floorplan-bad CHECK_STAGE=scan_stitch
	$(MAKE) equiv EQUIV_STAGE=scan_stitch
ifneq ($(SPARE_STAGE),)
	$(MAKE) check-spares CHECKS_STAGE=scan_stitch
	$(MAKE) check-spares-bad CHECKS_STAGE=scan_stitch
endif
ifeq ($(GRADE),area)
	$(MAKE) check-utilization check-utilization-bad
endif

# Sign-off
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_DIR = $(BUILD)/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants
# Cores of every sign-off run, pinned so that runs repeat alike
SIGNOFF_JOBS ?= 8
signoff_run = signoff run -j $(SIGNOFF_JOBS)

# The function checks of a configuration ($(1)) into a folder ($(2)). A check that a pending row
# with a 'tool:' reason left open is started once more in a folder of its own and must then pass.
define ci_checks
$(signoff_run) $(1) --only $(CI_CHECKS) --out $(2)
again=$$($(PYTHON_EXE) scripts/open_checks.py $(2)/report.json) || exit 1; \
for check in $$again; do \
	echo "$$check was left open by a tool: row; starting it once more"; \
	$(signoff_run) $(1) --only $$check --out $(2)-$$check || exit 1; \
	$(PYTHON_EXE) scripts/open_checks.py $(2)-$$check/report.json $$check || exit 1; \
done
endef

# Bad input: the report of a run whose mutants check stayed open must not pass
ci-checks-bad:
	@mkdir -p $(SIGNOFF_DIR)/bad
	$(PYTHON_EXE) $(CASES_DIR)/report_check_open.py $(SIGNOFF_DIR)/ci/report.json mutants $(SIGNOFF_DIR)/bad/report.json
	test "$$($(PYTHON_EXE) scripts/open_checks.py $(SIGNOFF_DIR)/bad/report.json)" = mutants
	! $(PYTHON_EXE) scripts/open_checks.py $(SIGNOFF_DIR)/bad/report.json mutants > $(SIGNOFF_DIR)/bad/open_checks.log 2>&1
	$(call expect_failure,$(SIGNOFF_DIR)/bad/open_checks.log,'mutants is open',Open check list)

# The test command: the function checks of the sign-off on release 1.0 and on the patched copy of
# release 1.1, the flow through placement with its own checks, and the early sign-off run on the
# stitched placement, then the same for release 1.2 with its lock, design and bench checks and for
# release 1.3 with its lock and design checks and its spare check. The last two run side by side,
# since each is a run of its own from release 1.0's floorplan. Release 1.4 follows with its lock,
# design and bench checks and its connection list's taps on release 1.3's stitched placement. Release
# 1.5's gate enables are held against release 1.4's RTL, then its lock, design and bench checks, its
# flow through placement with the floorplan and spare checks and its early sign-off run follow, then
# its registers in lockstep with release 1.4's. Last come release 1.6's lock and design checks, its flow
# through placement with the floorplan, pin, utilization and spare checks, and its early sign-off run.
ci:
	$(call ci_checks,$(SIGNOFF_CONFIG),$(SIGNOFF_DIR)/ci)
ifeq ($(GRADE),)
	$(MAKE) ci-checks-bad
	$(MAKE) eco-ci
endif
	$(MAKE) ci-flow
	$(signoff_run) $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/scan_stitch.def
ifeq ($(GRADE),)
	$(MAKE) -j2 --output-sync=recurse grade-ci spare-ci
	$(MAKE) metal-ci
	$(MAKE) power-enables power-enables-bad
	$(MAKE) power-ci
	$(MAKE) power-lockstep power-lockstep-bad
	$(MAKE) area-ci
endif

# The whole sign-off on the final layout, with its figures recorded, then the checks that the command
# does not make, for release 1.0, the ECO of release 1.1, the grade of release 1.2, release 1.3 and
# its metal fix, release 1.4, release 1.5 and release 1.6, in turn
signoff: all
	$(signoff_run) $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/$(LEVEL)
	$(MAKE) final-checks
ifeq ($(GRADE),)
	$(MAKE) eco-signoff
	$(MAKE) grade-signoff
	$(MAKE) spare-signoff
	$(MAKE) metal-signoff
	$(MAKE) power-signoff
	$(MAKE) area-signoff
else
	$(MAKE) equiv EQUIV_STAGE=finish
endif

# Own checks of the final layout, and their bad inputs
FINAL_CHECKS = CHECKS_STAGE=6_final CHECKS_SPEF=$(FLOW_DIR)/finish.spef RESET_NETLIST=$(FLOW_DIR)/6_final.v

.PHONY: final-checks final-checks-bad

final-checks: $(FLOW_DIR)/finish.odb
	$(MAKE) own-checks $(FINAL_CHECKS)
	$(MAKE) check-floorplan CHECK_STAGE=finish

final-checks-bad: $(FLOW_DIR)/finish.odb
	$(MAKE) own-checks-bad $(FINAL_CHECKS)
	$(MAKE) check-floorplan-bad CHECK_STAGE=finish

# Release 1.2
# The grade's sources are the patched copy of release 1.1, its design description is release 1.1's
# with the grade's core clock, and its west pins come from release 1.0's floorplan.
ifeq ($(GRADE),)
.PHONY: grade

GRADE_START = eco-src $(FLOW_DIR)/floorplan.odb

grade: $(GRADE_START)
	$(GRADE_MAKE) all

# Target NAME of the grade, such as grade-signoff, grade-ci or grade-check-views
grade-%: $(GRADE_START)
	$(GRADE_MAKE) $*

# Release 1.3
# Release 1.1's function laid out anew with spare cells. It starts from release 1.1's synthesis and takes
# its west pins from release 1.0's floorplan.
.PHONY: spare

SPARE_MAKE = $(MAKE) GRADE=spare
SPARE_START = eco-synth $(FLOW_DIR)/floorplan.odb

spare: $(SPARE_START)
	$(SPARE_MAKE) all

# Target NAME of release 1.3, such as spare-signoff or spare-ci
spare-%: $(SPARE_START)
	$(SPARE_MAKE) $*

# Release 1.4
# The metal-only fix on release 1.3's final layout, made with release 1.3's settings
.PHONY: metal

metal: spare
	$(SPARE_MAKE) metal-all

# CI needs no layout of release 1.3 beyond the stitched placement that spare-ci makes.
metal-ci: $(SPARE_START)
	$(SPARE_MAKE) metal-ci

# Target NAME of release 1.4, such as metal-signoff or metal-check-views
metal-%: spare
	$(SPARE_MAKE) metal-$*

# Release 1.5
# Release 1.4's function with clock gates, laid out anew. Its sources are release 1.4's patched copy
# with one more patch, and its west pins come from release 1.0's floorplan.
.PHONY: power

POWER_MAKE = $(MAKE) GRADE=power
POWER_START = spare-metal-src $(FLOW_DIR)/floorplan.odb

power: $(POWER_START)
	$(POWER_MAKE) all

# Target NAME of release 1.5, such as power-signoff or power-ci
power-%: $(POWER_START)
	$(POWER_MAKE) $*

# Release 1.6
# Release 1.5's function in a lower outline. It starts from release 1.5's sources and synthesis, and
# takes its west pins from release 1.0's floorplan, spread over its shorter edge.
.PHONY: area

AREA_MAKE = $(MAKE) GRADE=area
# The floorplan check holds the pins to release 1.0's final layout and the views check to its abstract.
AREA_START = power-synth $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/finish.odb $(VIEWS_DIR)/$(DESIGN_TOP).lef

# Release 1.5 goes first, so that a parallel make does not build its sources and synthesis twice at once.
area: power $(AREA_START)
	$(AREA_MAKE) all

# Target NAME of release 1.6, such as area-signoff or area-ci
area-%: $(AREA_START)
	$(AREA_MAKE) $*
else
.PHONY: design

design: $(BUILD)/design.json

# The grade's function checks read its design description.
ci: design

$(BUILD)/design.json: $(GRADE_SOURCES)/design.json eco/relocate_design.py
	@mkdir -p $(BUILD)
	python3 eco/relocate_design.py $(GRADE_SOURCES)/design.json $(GRADE_SOURCES) \
		$(if $(CORE_CLOCK_PERIOD),--clock core_clk=$(CORE_CLOCK_PERIOD)) > $@
endif

tool-versions:
	$(tool_versions)

FORCE:
