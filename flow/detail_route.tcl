# Detailed route and the checks of the routed layout

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

route_and_check $::env(FLOW_DIR)/reports/route_drc.rpt $out ""

write_db $out.odb
write_def $out.def

# Timing on extracted parasitics
# The database is written first, because extraction drops the router's patches.
set report $::env(FLOW_DIR)/reports/detail_route.rpt
file delete $report
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
report_scene_slack $report extracted
report_loop_groups $report extracted
