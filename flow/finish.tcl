# Filler, final checks and the final database, netlist and constraints

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies
check_constraints
check_scan_enable_tree scan_en $::env(SCAN_ENABLE_MAX_FANOUT)

write_db $out.odb
write_def $out.def
write_final_layout $::env(FLOW_DIR)/6_final

# Final timing on extracted parasitics
# Extraction drops the router's patches, so it comes after the database is written.
set report $::env(FLOW_DIR)/reports/final.rpt
file delete $report
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
report_scene_slack $report final
report_loop_groups $report final
report_hold_buffers $report final
report_port_clocks $report final north core_clk {drain_*}
report_port_clocks $report final writeback core_clk {wb_*}
report_port_clocks $report final apb apb_clk {apb_*}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

write_equivalence_netlist $out.equiv.v
