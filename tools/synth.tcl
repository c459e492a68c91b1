# Synthesis of the drq block at the slow corner

set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Cell libraries first, since the first file sets the units, then the macros
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Only flops with a scan twin may be used, and the scan twins themselves are swapped in after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(DESIGN_TOP) {*}$::env(SYNTH_RTL)

# Registers keep their names and are never merged, so that layout, scan and the equivalence check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The layout estimate takes the reset pins to reach every flop,
# which makes it give up on core_clk (FLOW-042). The pins reach only the first stages of their
# synchronizers, which need no effort here, so synthesis leaves all their paths out.
set_false_path -from [get_ports {core_rst_n apb_rst_n}]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(DESIGN_TOP).v
