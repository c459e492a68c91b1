# Scan chain and clock tracing in a layout, shared by the scan chain table and the spare check

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "[$inst getName] has no output"
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters, as {kind object inversions}
# with kind pin (an SI pin) or port. Repair may split a flop's output into several buffer trees.
proc scan_loads {net inversions} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [list port $port $inversions]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI"} {
            lappend found [list pin $term $inversions]
        } elseif {[is_buffer $inst]} {
            lappend found {*}[scan_loads [[output_term $inst] getNet] $inversions]
        } elseif {[is_inverter $inst]} {
            lappend found {*}[scan_loads [[output_term $inst] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

proc next_element {net} {
    set found [scan_loads $net 0]
    if {[llength $found] != 1} {
        error "net [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

# Flops of scan chain INDEX from scan_in to scan_out, and the inversions along the chain
proc trace_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set inversions 0
    set visited [dict create]
    while 1 {
        lassign [next_element $net] kind object inverted
        incr inversions $inverted
        if {$kind eq "port"} break
        set inst [$object getInst]
        if {[dict exists $visited $inst]} {
            error "scan chain $index loops back to [$inst getName]"
        }
        dict set visited $inst 1
        lappend flops $inst
        # An SDFH flop drives only QN, so every flop inverts once.
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    if {[$object getName] ne "scan_out\[$index\]"} {
        error "scan chain $index ends at [$object getName]"
    }
    return [list $flops $inversions]
}

# The clock port that reaches a flop and the cells between them, nearest the flop first, found back
# through repeaters and clock gates
proc clock_source {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [list [$port getName] $path]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} break
        lappend path $driver
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port reaches [$inst getName]"
}

proc clock_port {inst} {
    lindex [clock_source $inst] 0
}
