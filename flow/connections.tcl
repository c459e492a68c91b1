# Connections of a metal-only fix, from a list of instance, pin, net and kind (tap or new)

proc read_connections {file} {
    set rows {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] < 5} {
            error "connection list $file: cannot read '$line'"
        }
        lassign $line group instance pin net kind
        if {$kind ni {tap new}} {
            error "connection list $file: kind of $instance/$pin is '$kind', not tap or new"
        }
        lappend rows [list $group $instance $pin $net $kind]
    }
    close $handle
    if {![llength $rows]} {
        error "connection list $file holds no connection"
    }
    return $rows
}

# Makes the listed connections and returns the nets whose pins changed. A spare gate's input must be
# on its group's tie net and its output open, a spare flop's D on its own scan input, and a tapped
# output must already drive its net: anything else stops the fix.
proc apply_connections {file prefix} {
    set block [ord::get_db_block]
    set rows [read_connections $file]

    foreach row $rows {
        lassign $row group instance pin net kind
        if {$kind eq "new" && [$block findNet $net] ne "NULL" && ![info exists created($net)]} {
            error "new net $net already exists in the layout"
        }
        if {$kind eq "new" && ![info exists created($net)]} {
            set created($net) [odb::dbNet_create $block $net]
        }
        if {$kind eq "tap" && [$block findNet $net] eq "NULL"} {
            error "tapped net $net of $instance/$pin is not in the layout"
        }
    }

    set changed [dict create]
    set touched {}
    foreach row $rows {
        lassign $row group instance pin net kind
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            error "$instance is not in the layout"
        }
        set spare [regexp "^${prefix}_(g\[0-9\]+)_" $instance -> spare_group]
        if {$spare && $spare_group ne $group} {
            error "$instance is listed in group $group"
        }
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "$instance has no pin $pin"
        }
        set target [$block findNet $net]
        set old [$term getNet]
        if {[$term isOutputSignal]} {
            if {$kind eq "tap"} {
                if {$old eq "NULL" || [$old getName] ne $net} {
                    error "$instance/$pin does not drive $net"
                }
                continue
            }
            if {$old ne "NULL"} {
                error "output $instance/$pin is already on [$old getName]"
            }
        } elseif {$spare} {
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                set scan_input [[$inst findITerm SI] getNet]
                if {$pin ne "D" || $old eq "NULL" || $old ne $scan_input} {
                    error "$instance/$pin is not a spare flop's D on its scan input"
                }
            } elseif {$old eq "NULL" || ![string match "*_tielo" [$old getName]]} {
                error "$instance/$pin is not on its group's tie net"
            }
        }
        $inst setDoNotTouch 0
        lappend touched $inst $spare
        if {$old ne "NULL"} {
            dict set changed [$old getName] $old
            $old setDoNotTouch 0
            odb::dbITerm_disconnect $term
        }
        $target setDoNotTouch 0
        odb::dbITerm_connect $term $target
        dict set changed $net $target
    }
    foreach {inst spare} $touched {
        if {$spare} {
            $inst setDoNotTouch 1
        }
    }

    # Every new net needs its driver and a load
    foreach net [array names created] {
        set drivers 0
        set loads 0
        foreach term [$created($net) getITerms] {
            if {[$term isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 || $loads < 1} {
            error "new net $net has $drivers drivers and $loads loads"
        }
    }
    puts "Connections: [llength $rows] pins of [llength [lsort -unique [lmap row $rows {lindex $row 1}]]] cells,\
        [array size created] new nets, [dict size $changed] nets with changed pins"
    return [dict values $changed]
}

# Nets held in place while the fix routes
# The detailed router moves wires next to the nets that it routes, so every other net is made a
# special net for the route, with its wire's shapes as special wires, which the router never moves.
# Its wire is detached meanwhile and attached again afterwards, so it comes back as it was.
proc hold_nets {skip} {
    set held {}
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    return $held
}

proc release_nets {held} {
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}
