# Release 1.1: the relu patch on the routed database of release 1.0

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report $::env(FLOW_DIR)/reports/relu.rpt
file delete $report

# Release 1.0 as it stands
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.before.spef
read_spef $out.before.spef
report_scene_slack $report before

# Start state
# A net is routed again when its pins change, or when a cell on it is added, removed, resized or moved.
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

remove_fillers
set cells_before [cell_states]
set nets_before [net_states $cells_before]
global_route -start_incremental

# Edits of the generated patch
set added_cells {}
set added_registers {}
set register_nets [dict create]
set siblings [dict create]
set replaced_nets {}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc make_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc add_cell {name master} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lappend ::added_cells $cell
}

proc pin_of {inst pin} {
    set term [[inst_of $inst] findITerm $pin]
    if {$term eq "NULL"} {
        error "instance $inst has no pin $pin"
    }
    return $term
}

proc connect_pin {inst pin net} {
    [pin_of $inst $pin] connect $net
}

proc reconnect_pin {inst pin net} {
    set term [pin_of $inst $pin]
    lappend ::replaced_nets [$term getNet]
    $term disconnect
    $term connect $net
}

# A new register is a scan flop on the clock net of a register of its own module.
proc add_register {name master sibling} {
    set register [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create [ord::get_db_block] eco_relu_q[llength $::added_registers]]
    [$register findITerm QN] connect $output
    [$register findITerm CLK] connect [[pin_of $sibling CLK] getNet]
    lappend ::added_registers $register
    dict set ::register_nets $name $output
    dict set ::siblings $name [inst_of $sibling]
}

proc new_net {inst pin} {
    return [dict get $::register_nets $inst]
}

source $::env(ECO_PATCH_TCL)
puts "ECO: [llength $added_cells] logic cells and [llength $added_registers] registers from the patch, \
[llength $replaced_nets] register inputs replaced"

# Dead logic
# The cones that fed the replaced register inputs are removed where nothing else reads them.
proc is_logic {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    foreach pattern {SDF* DFF* ICG* TAPCELL* FILLER* DECAP*} {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return 1
}

proc net_is_read {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set candidates $replaced_nets
while {[llength $candidates]} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[net_is_read $net]} continue
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![is_logic $driver]} continue
    set dead 1
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [net_is_read [$term getNet]]} {
            set dead 0
        }
    }
    if {!$dead} continue
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend candidates [$term getNet]
        }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed_cells] dead cells removed"
set file [open $::env(FLOW_DIR)/reports/relu_removed.txt w]
puts $file [join [lsort $removed_cells] \n]
close $file

# Places of the new cells
# A register starts at the register whose clock it shares. A logic cell starts at the middle of the
# placed cells that it connects to, taken twice so that chains of new cells settle.
foreach register $added_registers {
    set sibling [dict get $siblings [$register getName]]
    $register setLocation {*}[$sibling getLocation]
    $register setPlacementStatus PLACED
}

proc connected_middle {inst} {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] cell_x cell_y
            incr x $cell_x
            incr y $cell_y
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set round 0} {$round < 2} {incr round} {
    foreach cell $added_cells {
        set middle [connected_middle $cell]
        if {$middle eq ""} continue
        $cell setLocation {*}$middle
        $cell setPlacementStatus PLACED
    }
}
foreach cell $added_cells {
    if {![$cell isPlaced]} {
        error "new cell [$cell getName] connects to no placed cell"
    }
}

# Scan
# A new register goes into the chain just ahead of the nearest register on its own clock net, so
# that the chains keep their clock-leaf order.
proc nearest_on_clock {register} {
    lassign [$register getLocation] x y
    set best ""
    set best_distance 0
    foreach term [[[$register findITerm CLK] getNet] getITerms] {
        set other [$term getInst]
        if {[lsearch -exact $::added_registers $other] >= 0} continue
        set scan_input [$other findITerm SI]
        if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan register shares the clock net of [$register getName]"
    }
    return $best
}

# The scan enable comes from the nearest leaf net of its tree that has a load to spare, since the
# leaves of release 1.0 are mostly full. Each leaf's loads are counted once and kept up to date.
set enable_loads [dict create]
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    set net [$enable getNet]
    if {[dict exists $enable_loads [$net getName]]} continue
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    dict set enable_loads [$net getName] $loads
}

proc scan_enable_leaf {register} {
    lassign [$register getLocation] x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $register} continue
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
        if {[dict get $::enable_loads [[$enable getNet] getName]] >= $::env(SCAN_ENABLE_MAX_FANOUT)} continue
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$enable getNet]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the scan enable tree has a load to spare for [$register getName]"
    }
    return $best
}

foreach register $added_registers {
    set leaf [scan_enable_leaf $register]
    [$register findITerm SE] connect $leaf
    dict incr enable_loads [$leaf getName]
    set next [nearest_on_clock $register]
    set next_input [$next findITerm SI]
    set chain_net [$next_input getNet]
    $next_input disconnect
    [$register findITerm SI] connect $chain_net
    $next_input connect [[$register findITerm QN] getNet]
    puts "ECO: scan [$register getName] ahead of [$next getName]"
}

# Legalization moves only the new cells. The others are locked for the step, so that their wires
# stay as routed.
proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $::cells_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize_new_cells

# Repair of the new logic
# The cells of release 1.0 keep their sizes, so repair sizes the new cells and adds buffers alone.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        lappend kept $inst
    }
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)
foreach inst $kept {
    $inst setDoNotTouch 0
}
legalize_new_cells
check_placement -verbose
global_connect

# Routing of the nets that changed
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
set moved 0
dict for {name state} $cells_before {
    if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $state} {
        incr moved
    }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before] + [llength $removed_cells]}]
set line "ECO: $added cells added, [llength $removed_cells] removed, $moved moved or resized, $rerouted nets to route"
puts $line
set file [open $report a]
puts $file $line
close $file
global_route -end_incremental

route_and_check $::env(FLOW_DIR)/reports/relu_drc.rpt $out " after the ECO"

write_db $out.odb
write_def $out.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
report_scene_slack $report after
report_loop_groups $report after
report_hold_buffers $report relu
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
