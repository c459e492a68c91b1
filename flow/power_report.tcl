# Clock gates, clock tree, hold cells and threshold voltages of one layout stage, for the run records
# of release 1.5. Reads FLOW_INPUT with both modes at both corners and writes POWER_REPORT.

set ::clock_tree_built 1
set all_scenes 1
source flow/load.tcl
source flow/reports.tcl

if {[file exists [file rootname $::env(FLOW_INPUT)].spef]} {
    read_spef [file rootname $::env(FLOW_INPUT)].spef
    set parasitics "extracted"
} elseif {[$block getGCellGrid] ne "NULL" && [llength [[ord::get_db_block] getNets]] && ![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

set report [open $::env(POWER_REPORT) w]
proc say {line} {
    global report
    puts $report $line
    puts $line
}
say "Stage [file tail $::env(FLOW_INPUT)], parasitics from $parasitics"

# Clock gates and the registers behind them
# A register is gated when its clock pin is reached from a clock gate through buffers only. The
# lanes' accumulate and requantizer gates are release 1.0's, the others release 1.5's.
proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc clock_source {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master] && [input_net $inst] ne "NULL"} {
            return [clock_source [input_net $inst]]
        }
    }
    return ""
}

proc new_gate {gate} {
    return [expr {![regexp {u_(accumulate|requantize)_gate} $gate]}]
}

set gated [dict create]
set gate_of [dict create]
set ungated {}
foreach inst [$block getInsts] {
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set gate [clock_source [$clock_term getNet]]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    if {$gate eq ""} {
        lappend ungated $pin
    } else {
        dict lappend gated [$gate getName] $pin
        dict set gate_of [$inst getName] [$gate getName]
    }
}

proc arrival_summary {pins scene} {
    set arrivals [lsearch -all -inline -not [lmap pin $pins {clock_arrival $pin $scene core_clk}] {}]
    if {![llength $arrivals]} {
        return [list 0 0 0 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set old_gates {}
set new_gates {}
dict for {gate pins} $gated {
    if {[new_gate $gate]} {
        lappend new_gates {*}$pins
    } else {
        lappend old_gates {*}$pins
    }
}
say [format "clock gates: %d, driving %d registers (%d behind the accumulate and requantizer gates); %d registers on ungated clocks" \
    [dict size $gated] [expr {[llength $old_gates] + [llength $new_gates]}] [llength $old_gates] [llength $ungated]]
foreach scene {func_slow func_fast} {
    set line "$scene core_clk arrival (mean, min, max ps):"
    set means {}
    foreach {name pins} [list ungated $ungated "new gates" $new_gates "accumulate and requantizer gates" $old_gates] {
        lassign [arrival_summary $pins $scene] count mean early late
        append line [format " %s %d registers %.1f %.1f %.1f;" $name $count $mean $early $late]
        lappend means $mean
    }
    if {[llength $new_gates]} {
        append line [format " new gates minus ungated %+.1f" [expr {[lindex $means 1] - [lindex $means 0]}]]
    }
    say $line
}

# Each gate's registers against the ungated mean, at both corners
set ungated_mean [dict create]
foreach scene {func_slow func_fast} {
    dict set ungated_mean $scene [lindex [arrival_summary $ungated $scene] 1]
}
set offsets {}
dict for {gate pins} $gated {
    if {![new_gate $gate]} continue
    set line [list $gate [llength $pins]]
    foreach scene {func_slow func_fast} {
        lassign [arrival_summary $pins $scene] count mean early late
        lappend line [expr {$early - [dict get $ungated_mean $scene]}] [expr {$late - [dict get $ungated_mean $scene]}]
    }
    lappend offsets $line
}
if {[llength $offsets]} {
    set earliest [lindex [lsort -real -index 2 $offsets] 0]
    set latest [lindex [lsort -real -decreasing -index 3 $offsets] 0]
    say [format "new gates' registers against the ungated mean at SS: earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
        [lindex $earliest 2] [lindex $earliest 0] [lindex $latest 3] [lindex $latest 0]]
    set earliest [lindex [lsort -real -index 4 $offsets] 0]
    set latest [lindex [lsort -real -decreasing -index 5 $offsets] 0]
    say [format "new gates' registers against the ungated mean at FF: earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
        [lindex $earliest 4] [lindex $earliest 0] [lindex $latest 5] [lindex $latest 0]]
    foreach line $offsets {
        puts $report [format "  gate %-60s registers %4d SS %+7.1f %+7.1f FF %+7.1f %+7.1f" {*}$line]
    }
}

# Clock-gating checks at each gate's enable, worst first
set checks {}
dict for {gate pins} $gated {
    set enable [get_pins $gate/ENA]
    lappend checks [list $gate [llength $pins] [get_property $enable slack_max] [get_property $enable slack_min]]
}
set worst_setup [lindex [lsort -real -index 2 $checks] 0]
set worst_hold [lindex [lsort -real -index 3 $checks] 0]
say [format "clock-gating checks: worst setup %.1f ps at %s, worst hold %.1f ps at %s" \
    [lindex $worst_setup 2] [lindex $worst_setup 0] [lindex $worst_hold 3] [lindex $worst_hold 0]]
foreach check [lsort -real -index 2 $checks] {
    puts $report [format "  gate %-60s registers %4d setup %8.1f hold %8.1f" {*}$check]
}

# Hold cells by cause
# Each hold cell is traced up to the cell that launches its path and down to the pins that it delays.
proc net_driver {net} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
        return port
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc hold_root {inst} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [net_driver $net]
    if {$driver eq "port" || $driver eq ""} {
        return $driver
    }
    if {[string match hold* [$driver getName]]} {
        return [hold_root $driver]
    }
    # An input port buffer counts as its port.
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && [net_driver [input_net $driver]] eq "port"} {
        return port
    }
    return $driver
}

proc hold_ends {inst} {
    set ends {}
    set net [[$inst findITerm Y] getNet]
    foreach port [$net getBTerms] {
        lappend ends [list port [$port getName]]
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {[string match hold* [$load getName]]} {
            lappend ends {*}[hold_ends $load]
        } else {
            lappend ends [list $load [[$term getMTerm] getName]]
        }
    }
    return $ends
}

proc clock_net_of {inst} {
    set term [$inst findITerm CLK]
    return [expr {$term eq "NULL" ? "" : [$term getNet]}]
}

set new_gate_registers [dict create]
dict for {name gate} $gate_of {
    if {[new_gate $gate]} {
        dict set new_gate_registers $name 1
    }
}

set causes [dict create]
foreach cause {"scan link between leaves" "scan link in a leaf" "spare-flop link" "port" "macro input" \
        "gated register" "other register" "shared"} {
    dict set causes $cause 0
}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set root [hold_root $inst]
    set kinds {}
    foreach end [hold_ends $inst] {
        lassign $end load pin
        if {$load eq "port" || $root eq "port"} {
            lappend kinds port
        } elseif {[[$load getMaster] isBlock]} {
            lappend kinds "macro input"
        } elseif {[string match spare_* [$load getName]] || ($root ne "" && [string match spare_* [$root getName]])} {
            lappend kinds "spare-flop link"
        } elseif {$pin eq "SI"} {
            if {$root ne "" && [clock_net_of $root] ne "" && [clock_net_of $root] eq [clock_net_of $load]} {
                lappend kinds "scan link in a leaf"
            } else {
                lappend kinds "scan link between leaves"
            }
        } elseif {[dict exists $new_gate_registers [$load getName]]} {
            lappend kinds "gated register"
        } else {
            lappend kinds "other register"
        }
    }
    set kinds [lsort -unique $kinds]
    dict incr causes [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "shared"}]
}
set line "hold cells by cause:"
dict for {cause count} $causes {
    append line " $cause $count;"
}
say [string trimright $line ";"]

# Clock tree and hold cells
set tree 0
set hold 0
set thresholds [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr thresholds $vt
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" \
                && [regexp {^(BUF|INV)} $master]} {
            incr tree
        }
    }
    if {[string match hold* [$inst getName]]} {
        incr hold
    }
}
say [format "clock tree buffers and inverters: %d; hold cells: %d; cells by threshold voltage: LVT %d, RVT %d, SLVT %d of %d" \
    $tree $hold [dict get $thresholds L] [dict get $thresholds R] [dict get $thresholds SL] $cells]
close $report
