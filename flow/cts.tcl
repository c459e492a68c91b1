# Clock trees and timing repair against the built trees

set all_scenes 1
source flow/load.tcl
source flow/reports.tcl
source flow/scan.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Macro clock pins
# The tree builder puts macros on a branch of their own, balanced apart from the flops that take their
# read data. Their clock pins come off the clock net for the build and go onto the nearest register
# leaf afterwards, so that a macro and its neighbouring flops share one arrival.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] in $clock_nets} {
            lappend macro_clock_pins $term [$term getNet]
            $term disconnect
        }
    }
}

# Registers straight on a clock net, with no gate between, are the candidates for a macro's leaf.
set ungated_flops [dict create]
foreach net $clock_nets {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            dict lappend ungated_flops [$net getName] $inst
        }
    }
}

# Clock trees
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -max_skew $::env(CTS_MAX_SKEW)

# Each macro gets a buffer of its own beside its clock pins, driven from the net that feeds the leaf
# buffer of the nearest ungated flop, so the macro is clocked at the level of the register leaves.
set macro_leaf_buffers [dict create]
foreach {term net} $macro_clock_pins {
    set inst [$term getInst]
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $macro_leaf_buffers [$inst getName]]} {
        set best ""
        foreach flop [dict get $ungated_flops [$net getName]] {
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        set leaf_driver [lindex [lmap driver [[[$best findITerm CLK] getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            $driver getInst
        }] 0]
        set feed [lindex [lmap input [$leaf_driver getITerms] {
            if {![$input isInputSignal]} continue
            $input getNet
        }] 0]
        set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
        set buffer [odb::dbInst_create $block $master "macro_clock_[$inst getId]"]
        set leaf [odb::dbNet_create $block "macro_clock_net_[$inst getId]"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        dict set macro_leaf_buffers [$inst getName] $leaf
        puts "Macro clock of [$inst getName] from [$feed getName]"
    }
    $term connect [dict get $macro_leaf_buffers [$inst getName]]
}
global_connect

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $out.tree.sdc.log func
read_constraints $::env(SHIFT_SDC_FILE) $out.tree.shift.sdc.log shift
set_mode func
estimate_parasitics -placement

set report $::env(FLOW_DIR)/reports/cts.rpt
file delete $report
report_scene_slack $report tree

# Scan order by clock leaf
# New links from the ports to the chains' first leaves can be long, so the nets are repaired again.
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * [$block getDefUnits])}]
order_scan_chains core_clk $::env(SCAN_CHAINS_CORE) shift_fast $column_width [synchronizer_first_stages]
check_scan_inputs
repair_design
estimate_parasitics -placement
report_scene_slack $report ordered

# Timing repair
# Setup is repaired at the slow corner and hold at both, in both modes.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_scene_slack $report cts
report_loop_groups $report cts
report_port_clocks $report cts north core_clk {drain_*}
report_port_clocks $report cts writeback core_clk {wb_*}
report_port_clocks $report cts apb apb_clk {apb_*}
report_clock_skew >> $report
report_hold_buffers $report cts
report_design_area

write_db $out.odb
write_def $out.def
