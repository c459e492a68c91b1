# Detailed route and the checks of the routed layout

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set drc_report $::env(FLOW_DIR)/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# Checks
# The router reports the markers that it leaves, and every one of them stops the stage, as do an
# illegal placement and unconnected supplies. A failed route is kept for a look.
set markers [count_markers $drc_report]
if {$markers} {
    write_def $out.failed.def
    error "the router leaves $markers markers, listed in $drc_report"
}
check_placement -verbose
check_macros
check_supplies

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
