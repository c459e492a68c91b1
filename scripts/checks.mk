# Checks of the targets that the sign-off command does not measure

CHECKS_DIR = $(BUILD)/checks
CASES_DIR = tests/cases

# Layout stage that the checks read, such as detail_place or 6_final, and the folder it lies in
CHECKS_STAGE ?= detail_place
CHECKS_FLOW_DIR ?= $(FLOW_DIR)
CHECKS_DEF = $(CHECKS_FLOW_DIR)/$(CHECKS_STAGE).def
CHECKS_NETLIST = $(CHECKS_FLOW_DIR)/$(CHECKS_STAGE).v
CHECKS_SPEF ?= $(CHECKS_FLOW_DIR)/$(CHECKS_STAGE).spef
CHECKS_LAYOUT = $(if $(filter $(CHECKS_STAGE),$(STAGES)),$(CHECKS_FLOW_DIR)/$(CHECKS_STAGE).odb,$(CHECKS_DEF))

# RTL, netlist and bench of the reset simulation
RESET_RTL_FILES ?= $(RTL_FILES)
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_BENCH ?= tb/reset_x_tb.sv

# Every check is stopped after this many seconds, and a stopped check fails.
CHECK_SECONDS ?= 600

openroad_check = timeout $(CHECK_SECONDS) openroad -threads 4 -no_init -no_splash -exit

# Cell models
# The kit's Verilog names the regular-VT cells only. Netlists are simulated with their cells renamed
# to those, which have the same function and pins.
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS = models/fakeregfile_128x64.sv models/fakeram7_64x256.sv
rename_cells = sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g'

# A missing simulator command or cell model is a failure, never a skipped check.
define need_simulator
	@test -n '$(simulate)' -a -n '$(simulate_netlist)' || { echo "FAIL: no simulator command (simulate, simulate_netlist) is defined"; exit 1; }
	@test -n '$(CELL_MODELS)' || { echo "FAIL: no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
endef

# A bad input must fail with its own message, not with some other fault.
define expect_failure
	@grep -q $(2) $(1) || { echo "FAIL: $(1) does not show the expected failure"; exit 1; }
	@echo "$(3) fails on its bad input, as it must"
endef

# Runs a simulation into a log, shows the log's end and keeps the simulator's exit status.
simulation = ( timeout $(CHECK_SECONDS) $(1) > $(2) 2>&1; status=$$?; grep -v ': warning: ' $(2) | tail -$(3); exit $$status )

.PHONY: own-checks own-checks-bad check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad \
	check-reset-x-rtl check-reset-x-gates check-slvt check-slvt-bad check-utilization check-utilization-bad \
	check-loop-groups check-loop-groups-bad

own-checks: check-scan-shift check-reset-x check-slvt check-utilization check-loop-groups

own-checks-bad: check-scan-shift-bad check-reset-x-bad check-slvt-bad check-utilization-bad check-loop-groups-bad

# Scan shift
# The chains are traced in the layout, and the same stage's netlist is shifted in the simulator.
SCAN_DIR = $(CHECKS_DIR)/scan_shift

$(SCAN_DIR)/$(CHECKS_STAGE)/scan_chains.svh: $(CHECKS_LAYOUT) scripts/scan_chains.tcl scripts/scan_trace.tcl
	@mkdir -p $(dir $@)
	CHECK_DEF=$(CHECKS_DEF) CHECK_CHAINS_SVH=$@.new $(openroad_check) scripts/scan_chains.tcl \
		> $(dir $@)chains.log 2>&1 || { tail -5 $(dir $@)chains.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -A20 '^chain ' $(dir $@)chains.log

scan_netlist = $(SCAN_DIR)/$(CHECKS_STAGE)/netlist.v
scan_files = $(SCAN_DIR)/$(CHECKS_STAGE)/files.f
scan_shift = $(simulate_netlist) -f $(scan_files) +incdir+$(SCAN_DIR)/$(CHECKS_STAGE) --top scan_shift_tb

$(scan_files): $(CHECKS_LAYOUT) tb/scan_shift_tb.sv
	$(need_simulator)
	@mkdir -p $(dir $@)
	$(rename_cells) $(CHECKS_NETLIST) > $(scan_netlist)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(scan_netlist) tb/scan_shift_tb.sv > $@

check-scan-shift: $(SCAN_DIR)/$(CHECKS_STAGE)/scan_chains.svh $(scan_files)
	$(call simulation,$(scan_shift),$(SCAN_DIR)/$(CHECKS_STAGE)/shift.log,12)

# Bad input: one flop of the netlist has its scan enable tied low, so its chain captures functional data.
check-scan-shift-bad: $(SCAN_DIR)/$(CHECKS_STAGE)/scan_chains.svh $(scan_files)
	@mkdir -p $(SCAN_DIR)/bad
	tclsh $(CASES_DIR)/scan_enable_tied.tcl $(scan_netlist) $(SCAN_DIR)/bad/netlist.v
	sed 's|^$(scan_netlist)$$|$(SCAN_DIR)/bad/netlist.v|' $(scan_files) > $(SCAN_DIR)/bad/files.f
	! $(call simulation,$(subst $(scan_files),$(SCAN_DIR)/bad/files.f,$(scan_shift)),$(SCAN_DIR)/bad/shift.log,12)
	$(call expect_failure,$(SCAN_DIR)/bad/shift.log,'scan shift: 1 of [0-9]* chains fail',Scan shift check)

# Reset
# The RTL run takes the kit's clock gate through a low-VT wrapper, and the gate run renames cells.
RESET_DIR = $(CHECKS_DIR)/reset_x
RTL_MODELS = $(foreach file,$(CELL_MODELS),$(if $(findstring _SEQ_,$(notdir $(file))),$(file))) tb/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS)

reset_rtl = $(simulate) -f $(1) --top reset_x_tb

check-reset-x: check-reset-x-rtl check-reset-x-gates

check-reset-x-rtl:
	$(need_simulator)
	@mkdir -p $(RESET_DIR)
	printf '%s\n' $(RTL_MODELS) $(RESET_RTL_FILES) $(RESET_BENCH) > $(RESET_DIR)/rtl.f
	$(call simulation,$(call reset_rtl,$(RESET_DIR)/rtl.f),$(RESET_DIR)/rtl.log,6)

check-reset-x-gates: $(RESET_NETLIST)
	$(need_simulator)
	@mkdir -p $(RESET_DIR)
	$(rename_cells) $(RESET_NETLIST) > $(RESET_DIR)/netlist.v
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RESET_DIR)/netlist.v $(RESET_BENCH) > $(RESET_DIR)/gates.f
	$(call simulation,$(simulate_netlist) -f $(RESET_DIR)/gates.f --top reset_x_tb,$(RESET_DIR)/gates.log,6)

# Bad input: a reset synchronizer whose output never asserts, so nothing in the design is reset.
check-reset-x-bad:
	$(need_simulator)
	@mkdir -p $(RESET_DIR)
	printf '%s\n' $(RTL_MODELS) $(filter-out %/drq_reset_sync.sv,$(RTL_FILES)) \
		$(CASES_DIR)/drq_reset_sync_stuck.sv $(RESET_BENCH) > $(RESET_DIR)/bad.f
	! $(call simulation,$(call reset_rtl,$(RESET_DIR)/bad.f),$(RESET_DIR)/bad.log,6)
	$(call expect_failure,$(RESET_DIR)/bad.log,'unknown core outputs',Reset check)

# SLVT share
check-slvt: $(CHECKS_LAYOUT)
	timeout $(CHECK_SECONDS) tclsh scripts/check_slvt.tcl $(CHECKS_DEF)

# Bad input: two logic cells in five made SLVT.
check-slvt-bad: $(CHECKS_LAYOUT)
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CASES_DIR)/slvt_heavy.tcl $(CHECKS_DEF) $(CHECKS_DIR)/bad/slvt.def
	! timeout $(CHECK_SECONDS) tclsh scripts/check_slvt.tcl $(CHECKS_DIR)/bad/slvt.def > $(CHECKS_DIR)/bad/slvt.log
	@cat $(CHECKS_DIR)/bad/slvt.log
	$(call expect_failure,$(CHECKS_DIR)/bad/slvt.log,'^FAIL: SLVT cells are 40.00%',SLVT check)

# Utilization at the floorplan, or at the stage that adds cells to it before placement
UTILIZATION_STAGE ?= floorplan

check-utilization: $(FLOW_DIR)/$(UTILIZATION_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(UTILIZATION_STAGE).def $(openroad_check) scripts/check_utilization.tcl 2>&1 | grep -v '^\[INFO'; \
		test $${PIPESTATUS[0]} -eq 0

# Bad input: the floorplan without its top twelve rows.
check-utilization-bad: $(FLOW_DIR)/$(UTILIZATION_STAGE).odb
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CASES_DIR)/floorplan_rows_cut.tcl $(FLOW_DIR)/$(UTILIZATION_STAGE).def $(CHECKS_DIR)/bad/floorplan.def
	! CHECK_DEF=$(CHECKS_DIR)/bad/floorplan.def $(openroad_check) scripts/check_utilization.tcl \
		> $(CHECKS_DIR)/bad/utilization.log 2>&1
	@grep -v '^\[INFO' $(CHECKS_DIR)/bad/utilization.log
	$(call expect_failure,$(CHECKS_DIR)/bad/utilization.log,'^FAIL: utilization at the floorplan',Utilization check)

# Loop closure
check-loop-groups: $(CHECKS_LAYOUT)
	CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) $(openroad_check) scripts/check_loop_groups.tcl 2>&1 \
		| grep -v '^\[INFO\|STA-1212'; test $${PIPESTATUS[0]} -eq 0

# Bad input: lane 3's loop registers moved to the east end of the strip.
check-loop-groups-bad: $(CHECKS_LAYOUT)
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CASES_DIR)/loop_registers_moved.tcl $(CHECKS_DEF) $(CHECKS_DIR)/bad/loop.def
	! CHECK_DEF=$(CHECKS_DIR)/bad/loop.def $(openroad_check) scripts/check_loop_groups.tcl > $(CHECKS_DIR)/bad/loop.log 2>&1
	@grep -v '^\[INFO\|STA-1212' $(CHECKS_DIR)/bad/loop.log
	$(call expect_failure,$(CHECKS_DIR)/bad/loop.log,'^FAIL: 1 of [0-9]* loop groups',Loop group check)
