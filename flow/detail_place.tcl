# Detailed placement and the placed timing report at the slow corner

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_constraints

write_db $out.odb
write_def $out.def
write_verilog $out.v

# Timing report
# Each lane's accumulate loop ends at its S3 sum register, and gets a path group of its own.
estimate_parasitics -placement
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set registers [get_cells -quiet [format $::env(LOOP_LANE_REGISTERS) $lane]]
    if {![llength $registers]} {
        error "no loop registers of lane $lane match LOOP_LANE_REGISTERS"
    }
    group_path -name loop_lane$lane -to $registers
}

set report $::env(FLOW_DIR)/reports/placed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
set summary [open $report a]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set path [lindex [find_timing_paths -path_group loop_lane$lane -group_path_count 1] 0]
    set line [format "loop_lane%d slack %.1f" $lane [get_property $path slack]]
    puts $summary $line
    puts $line
}
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} >> $report

write_equivalence_netlist $out.equiv.v
