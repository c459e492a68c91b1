# Checks that stop a stage with an error

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of macro $master_name"
    }
    return $found
}

# Every warning that reading the constraints gives means that one of them matched nothing or did nothing.
proc read_constraints {sdc log {mode ""}} {
    log_begin $log
    if {$mode eq ""} {
        read_sdc $sdc
    } else {
        read_sdc -mode $mode $sdc
    }
    log_end
    set file [open $log]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} [read $file]]
    close $file
    # A mode with several scenes draws a notice on every read, which says nothing of the constraints.
    set warnings [lsearch -all -inline -not $warnings {*STA-1556*}]
    if {[llength $warnings]} {
        error "constraints in $sdc match nothing or do nothing:\n[join $warnings \n]"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "the constraints leave endpoints, inputs, outputs or clocks unconstrained"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "macro $name is not placed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
}

proc check_pins_placed {} {
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            error "pin [$port getName] is not placed"
        }
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                error "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {![llength [$net getBTerms]]} {
            error "supply net [$net getName] has no pin"
        }
        check_power_grid -net [$net getName]
    }
}

# Markers in the router's report. A missing report means that the check did not run.
proc count_markers {report} {
    if {![file exists $report]} {
        error "no report $report from the router"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Detailed routing and the checks of the routed layout. The router reports the markers that it leaves
# into drc_report, and every one of them stops the stage, as do an illegal placement and unconnected
# supplies. A failed route is kept as out.failed.def for a look; when names the step in the error.
# A script given as after_route runs in the caller's scope as soon as the router is done.
proc route_and_check {drc_report out when {after_route {}}} {
    file delete $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    uplevel 1 $after_route
    set markers [count_markers $drc_report]
    if {$markers} {
        write_def $out.failed.def
        error "the router leaves $markers markers$when, listed in $drc_report"
    }
    check_placement -verbose
    check_macros
    check_supplies
}

# scan_en reaches every scan flop and clock gate through a tree of buffers and inverters, which the
# electrical repair builds. No net of the tree may drive more than the given number of loads.
proc check_scan_enable_tree {port max_fanout} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set reached [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads [lmap term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set term
            }]
            if {[llength $loads] > $max_fanout} {
                error "net [$net getName] of the $port tree drives [llength $loads] loads"
            }
            foreach term $loads {
                set inst [$term getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    dict set reached [$inst getName] 1
                }
            }
        }
        set nets $next
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm SE] ne "NULL" && ![dict exists $reached [$inst getName]]} {
            error "$port does not reach [$inst getName] through its tree"
        }
    }
}
