# Command lines of the synthesis, layout and equivalence tools

SYNTH_THREADS ?= 4
PLACE_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

# Synthesis
synthesize = DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_SDC=$(SDC_FILE) \
	gatesyn tools/synth.tcl

# Layout stage: one script, settings from the environment
run_stage = laypnr -threads $(PLACE_THREADS) -no_init -no_splash -exit

# Equivalence of a layout netlist against the RTL
write_reference = gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
	--remove-port scan_out --threads $(EQUIV_THREADS)
check_equivalence = eqcheck --config job.yaml

# Versions
tool_versions = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, apb_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: equiv.log
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
endef

# Simulation of the project's own benches, RTL and netlists
simulate = poppy sim --seed 1
simulate_netlist = poppy sim --seed 1 -nospecify
