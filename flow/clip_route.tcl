# Release 1.4: the metal-only fix on release 1.3's final database
# The connections are made inside an incremental global route, which gives new routes to the nets
# whose pins changed, and detailed routing then wires those nets alone, with every other net held.
# Detailed routing starts only when the global route leaves no overflow.

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl
source flow/connections.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
}

# Timing before the fix, on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.before.spef
read_spef $out.before.spef
set report $::env(FLOW_DIR)/reports/clip_route.rpt
file delete $report
report_scene_slack $report before

# The decisions load nets of each lane's saturation logic, so the transposer bytes behind it are
# reported before and after.
proc report_byte_slack {report stage} {
    set file [open $report a]
    for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
        set registers [get_cells [format {*g_lane\[%d\]*u_buffer.byte_s9*} $lane]]
        foreach {check delay scene} {setup max func_slow hold min func_fast} {
            set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to $registers] 0]
            set line [format "%s byte_s9 lane%d %s %s slack %.1f" $stage $lane $scene $check [get_property $path slack]]
            puts $file $line
            puts $line
        }
    }
    close $file
}
report_byte_slack $report before

# Edit
set congestion $::env(FLOW_DIR)/reports/clip_congestion.rpt
file delete $congestion
global_route -start_incremental -congestion_report_file $congestion
set changed [apply_connections $::env(CONNECTIONS) $::env(SPARE_PREFIX)]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Nets to route again: [llength $changed]"
global_route -end_incremental

if {[report_overflow $congestion "after the incremental route"]} {
    error "the fix's global route leaves overflow, listed in $congestion"
}

set skip [dict create]
foreach net $changed {
    dict set skip [$net getName] 1
}
set held [hold_nets $skip]
puts "Nets held as special nets while the fix routes: [expr {[llength $held] / 2}]"
route_and_check $::env(FLOW_DIR)/reports/clip_route_drc.rpt $out " after the fix" {release_nets $held}

write_db $out.odb
write_final_layout $::env(FLOW_DIR)/6_final

# Timing after the fix
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
report_scene_slack $report after
report_loop_groups $report after
report_byte_slack $report after
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The new paths, at each corner and mode: into each lane's clip register, from lane 7's register to the
# flag, the flag's own loop, the read data bit and the two ID bits
set paths $::env(FLOW_DIR)/reports/clip_paths.rpt
file delete $paths
set endpoints {}
set rows [read_connections $::env(CONNECTIONS)]
foreach row $rows {
    lassign $row group instance pin net kind
    if {$pin eq "D"} {
        lappend endpoints $instance/D
    }
}
set handle [open $paths w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
        foreach pin $endpoints {
            set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to [get_pins $pin]] 0]
            set start [get_full_name [get_property $path startpoint]]
            puts $handle [format "%s %s %-40s slack %7.1f from %s" $scene $check $pin [get_property $path slack] $start]
        }
    }
}
close $handle
foreach delay {max min} {
    report_checks -from [get_cells $::env(CLIP_CHAIN_START)] -to [get_pins $::env(CLIP_FLAG)/D] \
        -path_delay $delay -fields {slew cap} -digits 1 >> $paths
}
puts "New paths in $paths"

write_equivalence_netlist $out.equiv.v
