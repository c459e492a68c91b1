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
proc read_constraints {sdc log} {
    log_begin $log
    read_sdc $sdc
    log_end
    set file [open $log]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} [read $file]]
    close $file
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
