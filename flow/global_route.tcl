# Global route, timing repair on its parasitics and the antenna check

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
}

# Die margin
# No cells stand between the core and the die edge, so the share of the pin access layers that is kept
# back for cell pins is given back there. Wires that pass under the macro pairs use it.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set margins [list \
    [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
    [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
    [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]]]
foreach layer $::env(PIN_ACCESS_LAYERS) {
    foreach margin $margins {
        set_global_routing_region_adjustment [lmap value $margin {expr {double($value) / $dbu}}] \
            -layer $layer -adjustment 0.0
    }
}

# Macro pin access
# Between an accumulator macro's pins and its M4 obstruction lies a strip 76 nm wide, which holds the
# ends of the macro's own supply rails. A via dropped into that strip from the layer above breaks the
# spacing to the rails, and the router reached for it at crowded pin edges. The layer above is blocked
# over the strip, so that the pins are reached from outside the macro only.
set access_layer [[ord::get_db_tech] findLayer $::env(MACRO_PIN_ACCESS_LAYER)]
foreach inst [macros_of $::env(ACC_RAM_MASTER)] {
    set master [$inst getMaster]
    lassign [macro_pin_edge $master] pin_layer pin_edge
    set obstruction_edge [$master getWidth]
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $pin_layer && [$box xMin] > $pin_edge} {
            set obstruction_edge [expr {min($obstruction_edge, [$box xMin])}]
        }
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 {
            set left [expr {$x + $pin_edge}]
            set right [expr {$x + $obstruction_edge}]
        }
        MY {
            set left [expr {$x + [$master getWidth] - $obstruction_edge}]
            set right [expr {$x + [$master getWidth] - $pin_edge}]
        }
        default {
            error "macro [$inst getName] is [$inst getOrient], and only R0 and MY are provided for"
        }
    }
    odb::dbObstruction_create $block $access_layer $left [$box yMin] $right [$box yMax]
}

# The congestion report lists every gcell edge over its adjusted capacity, so a report with any entry
# stops the stage. The overflow falls steadily over the rounds, so they run to their limit.
# The layout is kept beside the report, so that the congestion can be mapped.
proc check_overflow {file} {
    if {[file exists $file] && [file size $file]} {
        write_db $::out.overflow.odb
        error "global routing leaves overflow, listed in $file; the layout is in $::out.overflow.odb"
    }
}

set congestion $::env(FLOW_DIR)/reports/congestion.rpt
file delete $congestion
global_route -congestion_iterations $::env(ROUTING_ITERATIONS) -congestion_report_file $congestion -verbose
check_overflow $congestion

set report $::env(FLOW_DIR)/reports/global_route.rpt
file delete $report
estimate_parasitics -global_routing
report_scene_slack $report routed

# Timing repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
report_overflow $congestion "after the incremental route of the repairs"

# The incremental route reroutes the changed nets in a few passes only. Where that leaves overflow,
# the whole layout is routed again in the first route's rounds, which cleared the same area before
# the repair. The old overflow markers go first, or the new report would list them again.
if {[file exists $congestion] && [file size $congestion]} {
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete $congestion
    global_route -congestion_iterations $::env(ROUTING_ITERATIONS) -congestion_report_file $congestion -verbose
}
check_overflow $congestion
check_placement -verbose

# Antennas
# The kit's technology LEF holds no antenna rules, so the check must find nothing here. The detailed
# router cures any that its own wiring makes.
set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/antenna.rpt]
if {$antennas} {
    error "$antennas nets break the antenna rules"
}

estimate_parasitics -global_routing
report_scene_slack $report repaired
report_loop_groups $report repaired
report_hold_buffers $report global_route
report_design_area

write_db $out.odb
write_def $out.def
