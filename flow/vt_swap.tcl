# Threshold voltage swap on the routed layout
# Cells with slack to spare at SS in both modes go to their RVT twins, which share footprint and pins,
# so no wire changes. No swap may leave a path under VT_SWAP_FLOOR.

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef

set report $::env(FLOW_DIR)/reports/vt_swap.rpt
file delete $report
report_scene_slack $report before

set floor $::env(VT_SWAP_FLOOR)
set db [ord::get_db]

# Candidates
# The clock network, clock gates, registers, hold cells, port buffers and spare cells keep their
# masters, and so does any cell without an RVT twin. A register's twin has other setup and hold times,
# and the fast RVT library lacks the A to Y arcs of XOR2 and XNOR2, which would leave them untimed at FF.
proc on_port {inst} {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

proc on_clock {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG|HB|TIE|SDF|DFF|DHL|DLL|XOR2|XNOR2)} $name]} continue
    if {[string match hold* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    if {[on_clock $inst] || [on_port $inst]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} continue
    lappend candidates [list $inst $twin $master]
}

# Worst setup slack through each candidate, over every scene
proc cell_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Rounds from the largest slack down
# Each round reads the slack through every cell left and swaps those with at least its threshold.
# Then every swapped cell whose worst path fell under the floor goes back, and the slack is read
# again, until no swapped cell lies on such a path. The slack through a cell counts every path through
# it, where the worst path of an endpoint would miss the cells of its other paths. The slacks are all
# read before any cell goes back, since each change makes the next read time the design again.
set swapped [dict create]
foreach threshold $::env(VT_SWAP_THRESHOLDS) {
    set round {}
    foreach candidate $candidates {
        lassign $candidate inst twin master
        if {[dict exists $swapped [$inst getName]]} continue
        set slack [cell_slack $inst]
        if {$slack ne "" && $slack >= $threshold} {
            lappend round $candidate
        }
    }
    foreach candidate $round {
        lassign $candidate inst twin master
        $inst swapMaster $twin
        dict set swapped [$inst getName] $candidate
    }
    set restored 0
    while 1 {
        set low {}
        dict for {name candidate} $swapped {
            set slack [cell_slack [lindex $candidate 0]]
            if {$slack ne "" && $slack < $floor} {
                lappend low $name
            }
        }
        if {![llength $low]} break
        foreach name $low {
            lassign [dict get $swapped $name] inst twin master
            $inst swapMaster $master
            dict unset swapped $name
        }
        incr restored [llength $low]
    }
    set line [format "threshold %s ps: %d cells swapped, %d put back, %d RVT in all" \
        $threshold [llength $round] $restored [dict size $swapped]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
}

report_scene_slack $report after

# Slack of the swapped cells' paths, by band
set bands [dict create]
foreach name [dict keys $swapped] {
    set slack [cell_slack [$block findInst $name]]
    set band [expr {$slack < 60 ? "under 60" : $slack < 100 ? "60-100" : $slack < 150 ? "100-150" : $slack < 200 ? "150-200" : $slack < 300 ? "200-300" : "300 and more"}]
    dict incr bands $band
}
set file [open $report a]
foreach band {"under 60" 60-100 100-150 150-200 200-300 "300 and more"} {
    set count [expr {[dict exists $bands $band] ? [dict get $bands $band] : 0}]
    puts $file "swapped cells with worst path slack $band ps: $count"
}
close $file

write_db $out.odb
