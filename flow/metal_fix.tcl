# A practice metal-only fix on release 1.3's routed layout
# The fix puts two spare inverters of the group nearest a named register in front of that register's
# D pin. The logic is the same, so the bench, the sign-off and the equivalence proof still apply, but
# the edit is made as a real fix would be: no cell is added, removed or moved, the gates come off
# their group's tie net, and only the nets whose pins changed lose their wires and are routed again.
# The final layout's fill stays in place.

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set register_name $::env(METAL_FIX_REGISTER)
set gate_kinds $::env(METAL_FIX_GATES)
set fix_name $::env(METAL_FIX_NAME)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing before the fix, on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.before.spef
read_spef $out.before.spef
set report $::env(FLOW_DIR)/reports/metal_fix.rpt
file delete $report
report_scene_slack $report before

# The register and the group
set register [$block findInst $register_name]
if {$register eq "NULL"} {
    error "register $register_name is not in the layout"
}
set d_pin [$register findITerm D]
set d_net [$d_pin getNet]
if {$d_net eq "NULL"} {
    error "D of $register_name has no net"
}
lassign [$register getLocation] register_x register_y

# A group serves when each gate that the fix takes is still a spare: every input on the group's tie
# net and the output open.
proc unused_gate {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            set net [$term getNet]
            if {$net eq "NULL" || ![string match "*_tielo" [$net getName]]} {
                return 0
            }
        } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set best ""
set best_distance 1e9
foreach inst [$block getInsts] {
    if {![regexp "^${prefix}_(g\[0-9\]+)_[lindex $gate_kinds 0]\$" [$inst getName] -> group]} continue
    set gates {}
    foreach kind $gate_kinds {
        set gate [$block findInst ${prefix}_${group}_$kind]
        if {$gate eq "NULL" || ![unused_gate $gate]} {
            set gates {}
            break
        }
        lappend gates $gate
    }
    if {$gates eq {}} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $register_x, $y - $register_y) / [$block getDbUnitsPerMicron]}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $group $gates]
    }
}
if {$best eq ""} {
    error "no group has its [join $gate_kinds {, }] still spare"
}
lassign $best group gates
puts [format "Metal fix %s: %s of group %s, %.2f um from %s" $fix_name [join $gate_kinds ", "] $group \
    $best_distance $register_name]

# The paths through the register's D before the fix, late and early
proc report_fix_paths {report register_name stage} {
    set paths [open $report a]
    puts $paths "$stage: paths to $register_name/D"
    close $paths
    foreach delay {max min} {
        report_checks -to [get_pins $register_name/D] -path_delay $delay -fields {slew cap} -digits 1 >> $report
    }
}
report_fix_paths $report $register_name before

# Edit
# The router keeps every wire of the nets that do not change. A net changes when it gains or loses a
# pin: the D net, the group's tie net and the new nets between the gates.
global_route -start_incremental

set tie_net [[[lindex $gates 0] findITerm A] getNet]
set changed [list $d_net $tie_net]
$tie_net setDoNotTouch 0
$d_net setDoNotTouch 0
foreach gate $gates {
    $gate setDoNotTouch 0
}

odb::dbITerm_disconnect $d_pin
set driven $d_net
set index 0
foreach gate $gates {
    set input [$gate findITerm A]
    set output [$gate findITerm Y]
    odb::dbITerm_disconnect $input
    odb::dbITerm_connect $input $driven
    set new_net [odb::dbNet_create $block ${fix_name}_n$index]
    odb::dbITerm_connect $output $new_net
    lappend changed $new_net
    set driven $new_net
    incr index
}
odb::dbITerm_connect $d_pin $driven

foreach gate $gates {
    $gate setDoNotTouch 1
}
$tie_net setDoNotTouch 1

foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Metal fix $fix_name: [llength $changed] nets to route again: [join [lmap net $changed {$net getName}] {, }]"
global_route -end_incremental

route_and_check $::env(FLOW_DIR)/reports/metal_fix_drc.rpt $out " after the fix"

# Final database, netlist and constraints, as the finish stage writes them
write_db $out.odb
write_def $out.def
write_final_layout $::env(FLOW_DIR)/6_final

# Timing after the fix
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
report_scene_slack $report after
report_loop_groups $report after
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_fix_paths $report $register_name after

write_equivalence_netlist $out.equiv.v
