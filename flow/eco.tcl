# Timing ECO on the routed layout

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.before.spef
read_spef $out.before.spef

set report $::env(FLOW_DIR)/reports/eco.rpt
file delete $report
report_scene_slack $report before
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Cells and nets before the repair
# A net is rerouted when its pins change, or when a cell on it is resized or moved.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_states {cells} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set name [[$term getInst] getName]
            lappend pins $name [[$term getMTerm] getName] [dict get $cells $name]
        }
        foreach port [$net getBTerms] {
            lappend pins [$port getName]
        }
        dict set states [$net getName] $pins
    }
    return $states
}

set cells_before [cell_states]
set nets_before [net_states $cells_before]

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)

# Only new and resized cells are legalized. The others are locked for the step, so that their wires
# stay as routed.
set cells_repaired [cell_states]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_repaired $name] 0]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the nets that changed go, and the router lays them again.
set cells_after [cell_states]
set nets_after [net_states $cells_after]
set rerouted 0
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "ECO: $added cells added, $rerouted nets to route again"
global_route -end_incremental

route_and_check $::env(FLOW_DIR)/reports/eco_drc.rpt $out " after the ECO"

write_db $out.odb
write_def $out.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
report_scene_slack $report after
report_loop_groups $report after
report_hold_buffers $report eco
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
