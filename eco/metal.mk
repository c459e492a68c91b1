# Release 1.4: STATUS bit clipped and ID 0x4452_5102, put into release 1.3's routed layout by metal only.
# Read with release 1.3's settings (GRADE=spare); every result lies under build/metal.

METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCH = eco/clip.patch
METAL_CONNECTIONS = eco/clip_connections.txt
METAL_FLOW = $(METAL_DIR)/flow
METAL_FINAL = $(METAL_FLOW)/6_final
METAL_VIEWS = $(METAL_DIR)/views
METAL_CHECKS_DIR = $(METAL_DIR)/checks
METAL_LEVEL = drq_metal
METAL_CONFIG = signoff/$(METAL_LEVEL).toml

.PHONY: metal-all metal-src metal-synth metal-connect metal-connect-equiv metal-layout metal-gds metal-views \
	metal-equiv metal-tracks metal-signoff metal-ci metal-final-checks metal-final-checks-bad

metal-all: metal-tracks metal-gds metal-views $(METAL_DIR)/gds/$(DESIGN_TOP).png

# Patched copy of release 1.1's sources, with the project's own benches
# The relu patch is applied first, then this release's patch, to one copy.
METAL_BASE = build/eco/src
METAL_COPIED_FILES = $(shell find $(METAL_BASE) tests/bench -type f 2>/dev/null | sort)
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(sort $(wildcard rtl/*.sv)))

metal-src: $(METAL_DIR)/design.json

$(METAL_DIR)/src.hash: $(METAL_BASE)/design.json FORCE
	$(call update_hash,$@,$(METAL_PATCH) $(METAL_COPIED_FILES),)

$(METAL_SRC)/design.json: $(METAL_DIR)/src.hash
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r $(METAL_BASE)/. $(METAL_SRC)/
	cp -r tests/bench $(METAL_SRC)/tests/
	patch --no-backup-if-mismatch --forward --batch -p1 -d $(METAL_SRC) -i $(abspath $(METAL_PATCH))

$(METAL_DIR)/design.json: $(METAL_SRC)/design.json eco/relocate_design.py
	python3 eco/relocate_design.py $(METAL_SRC)/design.json $(METAL_SRC) > $@

# Synthesis of the patched RTL at 937.5 ps, with release 1.0's settings. Nothing is laid out from it:
# its netlist and stages serve the equivalence proofs and the sign-off's synthesis figures.
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/$(DESIGN_TOP).v

metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_DIR)/inputs.hash: $(METAL_SRC)/design.json FORCE
	$(call update_hash,$@,$(METAL_RTL_FILES) tools/synth.tcl $(wildcard $(dir $(SDC_FILE))*.sdc),$(synth_vars))

$(METAL_SYNTH_NETLIST): SYNTH_DIR = $(METAL_SYNTH_DIR)
$(METAL_SYNTH_NETLIST): RTL_FILES = $(METAL_RTL_FILES)
$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.hash
	$(synthesize) 2>&1 | tee $(METAL_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Connections on release 1.3's final database, without routing. The connected netlist is proved
# equal to the patched RTL before any wire is touched, which checks every tapped net.
metal-connect: $(METAL_FLOW)/clip_connect.odb

$(METAL_FLOW)/clip_connect.hash: $(FLOW_DIR)/finish.odb FORCE
	$(call update_hash,$@,$(FINAL).odb $(METAL_CONNECTIONS) flow/clip_connect.tcl flow/connections.tcl \
		$(STAGE_COMMON),SPARE_PREFIX)

$(METAL_FLOW)/clip_connect.odb: $(METAL_FLOW)/clip_connect.hash | $(METAL_DIR)/reports/free_tracks.txt
	@mkdir -p $(METAL_FLOW)/logs $(METAL_FLOW)/reports
	FLOW_STAGE=clip_connect FLOW_INPUT=$(FINAL).odb FLOW_DIR=$(METAL_FLOW) CONNECTIONS=$(METAL_CONNECTIONS) \
	$(run_stage) flow/clip_connect.tcl 2>&1 | tee $(METAL_FLOW)/logs/clip_connect.log; test $${PIPESTATUS[0]} -eq 0

METAL_CONNECT_PROOF = $(METAL_DIR)/connect_equiv/pass

metal-connect-equiv: $(METAL_CONNECT_PROOF)

# The checker pairs registers by name, so the netlist that it reads names the used spare flops after the
# registers that they hold (eco/clip_registers.txt), which is all it changes.
METAL_REGISTERS = eco/clip_registers.txt

$(METAL_CONNECT_PROOF): $(METAL_FLOW)/clip_connect.odb $(METAL_SYNTH_NETLIST) $(METAL_REGISTERS) eco/rename_registers.py
	rm -f $@
	python3 eco/rename_registers.py $(METAL_FLOW)/clip_connect.equiv.v $(METAL_REGISTERS) $(METAL_FLOW)/clip_connect.named.v
	$(call check_netlist,$(METAL_FLOW)/clip_connect.named.v,$(METAL_SYNTH_DIR)/stages,$(METAL_RTL_FILES),../metal/connect_equiv)
	touch $@

# The fix itself: the same connections made again inside an incremental global route, which reroutes
# the nets whose pins changed, then detailed routing of those nets and the final files
metal-layout: $(METAL_FLOW)/finish.odb

$(METAL_FLOW)/clip_route.hash: $(METAL_CONNECT_PROOF) FORCE
	$(call update_hash,$@,$(FINAL).odb $(METAL_CONNECTIONS) flow/clip_route.tcl flow/connections.tcl \
		$(STAGE_COMMON),SPARE_PREFIX)

$(METAL_FLOW)/finish.odb: $(METAL_FLOW)/clip_route.hash
	@mkdir -p $(METAL_FLOW)/logs $(METAL_FLOW)/reports
	FLOW_STAGE=finish FLOW_INPUT=$(FINAL).odb FLOW_DIR=$(METAL_FLOW) CONNECTIONS=$(METAL_CONNECTIONS) \
	$(run_stage) flow/clip_route.tcl 2>&1 | tee $(METAL_FLOW)/logs/clip_route.log; test $${PIPESTATUS[0]} -eq 0

# GDS, picture and hand-off views, made as release 1.3's
METAL_VIEW_FILES = $(call view_files,$(METAL_VIEWS))

metal-gds: $(METAL_FINAL).gds
metal-views: $(METAL_VIEW_FILES) $(METAL_VIEWS)/$(DESIGN_TOP)_spares.csv

$(eval $(call final_rules,$(METAL_FLOW),$(METAL_DIR)/gds,$(METAL_VIEWS)))

# Hand-off list of the spare cells, with the cells that the fix used marked
$(METAL_VIEWS)/$(DESIGN_TOP)_spares.csv: $(METAL_FLOW)/finish.odb scripts/spare_list.tcl scripts/scan_trace.tcl \
		$(METAL_CONNECTIONS)
	@mkdir -p $(dir $@)
	SPARE_LIST_DEF=$(METAL_FINAL).def SPARE_LIST_FILE=$@.new SPARE_USED=$(METAL_CONNECTIONS) \
		$(openroad_check) scripts/spare_list.tcl > $(dir $@)spare_list.log 2>&1 \
		|| { tail -5 $(dir $@)spare_list.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -3 $(dir $@)spare_list.log

# Equivalence of the fixed layout's netlist with the patched RTL, scan enable low
metal-equiv: $(METAL_FLOW)/finish.odb $(METAL_SYNTH_NETLIST) $(METAL_REGISTERS) eco/rename_registers.py
	python3 eco/rename_registers.py $(METAL_FLOW)/finish.equiv.v $(METAL_REGISTERS) $(METAL_FLOW)/finish.named.v
	$(call check_netlist,$(METAL_FLOW)/finish.named.v,$(METAL_SYNTH_DIR)/stages,$(METAL_RTL_FILES),../metal/equiv)

# The whole sign-off of the fixed layout, with its figures recorded, then the own checks
metal-signoff: metal-all metal-src
	$(signoff_run) $(METAL_CONFIG) --record --out $(METAL_DIR)/signoff/$(METAL_LEVEL)
	$(MAKE) metal-final-checks
	$(MAKE) metal-equiv

# Continuous integration: lock and design checks, the patched bench and the connection list against
# release 1.3's synthesized netlist
metal-ci: CI_CHECKS = lock,design,bench
metal-ci: metal-src
	$(call ci_checks,$(METAL_CONFIG),$(METAL_DIR)/signoff/ci)
	$(MAKE) metal-taps-stitched metal-taps-bad

# Own checks of the fixed layout and their bad inputs
include scripts/metal_checks.mk

# Free tracks around each group that the fix uses, on release 1.3's routed layout, measured before the
# fix (a report for the run record)
METAL_GROUPS = $(sort $(shell awk '!/^\#/ && NF && $$1 != "-" {print $$1}' $(METAL_CONNECTIONS)))

metal-tracks: $(METAL_DIR)/reports/free_tracks.txt

$(METAL_DIR)/reports/free_tracks.txt: $(FLOW_DIR)/finish.odb $(METAL_CONNECTIONS) scripts/free_tracks.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/free_tracks.py --def $(FINAL).def --lef $(TECH_LEF) --prefix $(SPARE_PREFIX) \
		--groups $(METAL_GROUPS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# Tapped nets: each carries what its note in the connection list says, by its logic function in the
# netlist over all values of the registers it reads. The final netlist is release 1.3's; CI reads the
# stitched placement, where the repairs have not yet named their buffers' nets.
check_taps = timeout $(CHECK_SECONDS) $(PYTHON_EXE) eco/net_functions.py --lib $(LIB_FILES) --check

metal-taps: $(FLOW_DIR)/finish.odb
	@mkdir -p $(METAL_CHECKS_DIR)
	$(check_taps) $(METAL_CONNECTIONS) --netlist $(FINAL).v > $(METAL_CHECKS_DIR)/taps.log 2>&1; \
		status=$$?; tail -1 $(METAL_CHECKS_DIR)/taps.log; exit $$status

metal-taps-stitched: $(FLOW_DIR)/scan_stitch.odb
	@mkdir -p $(METAL_CHECKS_DIR)
	$(check_taps) $(METAL_CONNECTIONS) --netlist $(FLOW_DIR)/scan_stitch.equiv.v --before-repair \
		> $(METAL_CHECKS_DIR)/taps_stitched.log 2>&1; status=$$?; tail -1 $(METAL_CHECKS_DIR)/taps_stitched.log; exit $$status

# Bad input: lane 3's decision on lane 2's net for the sum above 127
metal-taps-bad: $(FLOW_DIR)/scan_stitch.odb
	@mkdir -p $(METAL_CHECKS_DIR)/bad
	$(PYTHON_EXE) $(CASES_DIR)/clip_tap_swapped.py $(METAL_CONNECTIONS) $(METAL_CHECKS_DIR)/bad/connections.txt
	! $(check_taps) $(METAL_CHECKS_DIR)/bad/connections.txt --netlist $(FLOW_DIR)/scan_stitch.equiv.v --before-repair \
		> $(METAL_CHECKS_DIR)/bad/taps.log 2>&1
	@grep '^FAIL' $(METAL_CHECKS_DIR)/bad/taps.log
	$(call expect_failure,$(METAL_CHECKS_DIR)/bad/taps.log,'^FAIL   spare_g22_aoi0/B1 .*reads registers outside the lane',Tap check)

# Read-back of the views, with the abstract held to release 1.3's size and pins
METAL_VIEW_CHECKS = CHECKED_VIEWS=$(METAL_VIEWS) VIEWS_DEF=$(METAL_FINAL).def CHECKS_DIR=$(METAL_CHECKS_DIR) \
	FOOTPRINT_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef

.PHONY: metal-check-views metal-check-views-bad metal-taps metal-taps-stitched metal-taps-bad

metal-check-views:
	$(MAKE) check-views $(METAL_VIEW_CHECKS)

metal-check-views-bad:
	$(MAKE) check-views-bad $(METAL_VIEW_CHECKS)
