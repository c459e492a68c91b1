# Release 1.1: the relu patch, applied as an ECO to the routed database of release 1.0

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/relu.patch
ECO_FLOW = $(ECO_DIR)/flow
ECO_FINAL = $(ECO_FLOW)/6_final
ECO_VIEWS = $(ECO_DIR)/views
ECO_CONFIG = signoff/$(DESIGN_TOP)_eco.toml

.PHONY: eco-src eco-synth eco-patch eco-layout eco-gds eco-picture eco-views eco-equiv eco-own-checks eco-own-checks-bad \
	eco-check-floorplan eco-check-floorplan-bad eco-check-views eco-check-views-bad eco-ci eco-signoff eco-all

eco-all: eco-gds eco-picture eco-views

# Patched copy of the sources
# The copy holds what the sign-off and synthesis read, and the patch is applied to it whole.
ECO_COPIED = design.json rtl tb models constraints doc
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/src.hash: FORCE
	$(call update_hash,$@,$(ECO_PATCH) $(ECO_COPIED_FILES),)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch --no-backup-if-mismatch --forward --batch -p1 -d $(ECO_SRC) -i $(abspath $(ECO_PATCH))

# The sign-off runs from the project's root, so the copy's design description gets paths from there.
$(ECO_DIR)/design.json: $(ECO_SRC)/design.json eco/relocate_design.py
	python3 eco/relocate_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# Synthesis of the patched RTL, with the settings of release 1.0
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.hash: $(ECO_SRC)/design.json FORCE
	$(call update_hash,$@,$(ECO_RTL_FILES) tools/synth.tcl $(wildcard $(dir $(SDC_FILE))*.sdc),$(synth_vars))

$(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.hash
	$(synthesize) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Gate-level patch
# Both netlists are dumped from the layout tool's database, and the patch is derived from the dumps.
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_PATCH_TCL = $(ECO_PATCH_DIR)/patch.tcl
ECO_SWAP = $(join $(addsuffix :,$(SCAN_SWAP_FROM)),$(SCAN_SWAP_TO))

eco-patch: $(ECO_PATCH_TCL)

$(ECO_PATCH_DIR)/routed.dump: $(FLOW_DIR)/finish.odb eco/dump_netlist.tcl
	@mkdir -p $(ECO_PATCH_DIR)
	DUMP_INPUT=$(FINAL).odb DUMP_FILE=$@ $(run_stage) eco/dump_netlist.tcl > $(ECO_PATCH_DIR)/routed.log 2>&1 \
		|| { tail -5 $(ECO_PATCH_DIR)/routed.log; exit 1; }

$(ECO_PATCH_DIR)/new.dump: $(ECO_SYNTH_NETLIST) eco/dump_netlist.tcl
	@mkdir -p $(ECO_PATCH_DIR)
	DUMP_INPUT=$(ECO_SYNTH_NETLIST) DUMP_FILE=$@ $(run_stage) eco/dump_netlist.tcl > $(ECO_PATCH_DIR)/new.log 2>&1 \
		|| { tail -5 $(ECO_PATCH_DIR)/new.log; exit 1; }

$(ECO_PATCH_TCL): $(ECO_PATCH_DIR)/new.dump $(ECO_PATCH_DIR)/routed.dump eco/netlist_patch.py
	$(PYTHON_EXE) eco/netlist_patch.py --new $(ECO_PATCH_DIR)/new.dump --routed $(ECO_PATCH_DIR)/routed.dump \
		--lib $(LIB_FILES) $(ADDITIONAL_LIBS) --swap $(ECO_SWAP) --hold scan_en=0 scan_mode=0 \
		--tcl $@ --report $(ECO_PATCH_DIR)/patch.txt

# Layout: the patch on the routed database, then filler and the final files as in release 1.0
eco-layout: $(ECO_FLOW)/finish.odb

$(ECO_FLOW)/relu.hash: $(ECO_PATCH_TCL) FORCE
	$(call update_hash,$@,$(ECO_PATCH_TCL) $(FINAL).def eco/relu.tcl $(STAGE_COMMON),$(eco_vars) $(finish_vars))

$(ECO_FLOW)/relu.odb: $(ECO_FLOW)/relu.hash
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_STAGE=relu FLOW_INPUT=$(FINAL).odb FLOW_DIR=$(ECO_FLOW) ECO_PATCH_TCL=$(ECO_PATCH_TCL) \
	$(run_stage) eco/relu.tcl 2>&1 | tee $(ECO_FLOW)/logs/relu.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_FLOW)/finish.hash: $(ECO_FLOW)/relu.odb FORCE
	$(call update_hash,$@,$(ECO_FLOW)/relu.odb flow/finish.tcl $(STAGE_COMMON),$(finish_vars))

$(ECO_FLOW)/finish.odb: $(ECO_FLOW)/finish.hash
	FLOW_STAGE=finish FLOW_INPUT=$(ECO_FLOW)/relu.odb FLOW_DIR=$(ECO_FLOW) \
	$(run_stage) flow/finish.tcl 2>&1 | tee $(ECO_FLOW)/logs/finish.log; test $${PIPESTATUS[0]} -eq 0

# GDS, picture and hand-off views of release 1.1, made as release 1.0's
ECO_PICTURE = $(ECO_DIR)/gds/$(DESIGN_TOP).png
ECO_VIEW_FILES = $(call view_files,$(ECO_VIEWS))

eco-gds: $(ECO_FINAL).gds
eco-picture: $(ECO_PICTURE)
eco-views: $(ECO_VIEW_FILES)

$(eval $(call final_rules,$(ECO_FLOW),$(ECO_DIR)/gds,$(ECO_VIEWS)))

# Equivalence of the ECO netlist with the patched RTL, scan enable low
eco-equiv: $(ECO_FLOW)/finish.odb $(ECO_SYNTH_NETLIST)
	$(call check_netlist,$(ECO_FLOW)/finish.equiv.v,$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),eco/equiv)

# Own checks on the ECO layout. Utilization is a figure of the floorplan, which the ECO keeps.
ECO_CHECKS = CHECKS_DIR=$(ECO_DIR)/checks CHECKS_FLOW_DIR=$(ECO_FLOW) CHECKS_STAGE=6_final \
	CHECKS_SPEF=$(ECO_FLOW)/finish.spef RESET_NETLIST=$(ECO_FINAL).v RESET_RTL_FILES="$(ECO_RTL_FILES)"

eco-own-checks: $(ECO_FLOW)/finish.odb
	$(MAKE) own-checks $(ECO_CHECKS)
	$(MAKE) eco-check-floorplan

eco-own-checks-bad: $(ECO_FLOW)/finish.odb
	$(MAKE) own-checks-bad $(ECO_CHECKS)
	$(MAKE) eco-check-floorplan-bad

# The new registers go into the chains nearest them, so the chains may differ by that many flops
# more than the single flop of release 1.0.
ECO_NEW_REGISTERS = $(shell sed -n 's/^new registers: //p' $(ECO_PATCH_DIR)/patch.txt)

eco-check-floorplan: $(ECO_FLOW)/finish.odb
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(ECO_FINAL).def \
	CHECK_CHAIN_SPREAD=$$((1 + $(ECO_NEW_REGISTERS))) \
	$(check_floorplan) 2>&1 | tee $(ECO_FLOW)/reports/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Bad input: the ECO layout held to release 1.0's spread of one flop, which its chains exceed
eco-check-floorplan-bad: $(ECO_FLOW)/finish.odb
	@mkdir -p $(ECO_DIR)/checks/bad
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def CHECK_PLACED_DEF=$(ECO_FINAL).def CHECK_CHAIN_SPREAD=1 \
	$(check_floorplan) > $(ECO_DIR)/checks/bad/floorplan.log 2>&1
	grep -q "core_clk scan chains differ by more than 1 flops" $(ECO_DIR)/checks/bad/floorplan.log
	@echo "Floorplan check fails on the ECO layout with release 1.0's chain spread, as it must"

eco-check-views:
	$(MAKE) check-views CHECKED_VIEWS=$(ECO_VIEWS) VIEWS_DEF=$(ECO_FINAL).def CHECKS_DIR=$(ECO_DIR)/checks

eco-check-views-bad:
	$(MAKE) check-views-bad CHECKED_VIEWS=$(ECO_VIEWS) VIEWS_DEF=$(ECO_FINAL).def CHECKS_DIR=$(ECO_DIR)/checks

# Function checks of the patched design, for CI
eco-ci: $(ECO_DIR)/design.json
	$(call ci_checks,$(ECO_CONFIG),$(SIGNOFF_DIR)/eco-ci)

# The whole sign-off of the ECO layout with its figures recorded, then the own checks
eco-signoff: eco-all $(ECO_DIR)/design.json
	$(signoff_run) $(ECO_CONFIG) --record --out $(SIGNOFF_DIR)/$(DESIGN_TOP)_eco
	$(MAKE) eco-own-checks
	$(MAKE) eco-equiv
