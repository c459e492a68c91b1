# Scan chains of a stitched layout, traced from each scan input to its scan output

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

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

# The clock port that reaches a flop, back through repeaters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port reaches [$inst getName]"
}

# Trace
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set net [$port getNet]
    set length 0
    set inversions 0
    set clocks {}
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
        incr length
        # An SDFH flop drives only QN, so every flop inverts once.
        incr inversions
        dict set clocks [clock_port $inst] 1
        set net [[$inst findITerm QN] getNet]
    }
    if {[$object getName] ne "scan_out\[$index\]"} {
        error "scan chain $index ends at [$object getName]"
    }
    if {[dict size $clocks] != 1} {
        error "scan chain $index holds flops of [join [dict keys $clocks] {, }]"
    }
    lappend chains [list $index $length [expr {$inversions % 2}] [dict keys $clocks]]
}
if {![llength $chains]} {
    error "no scan_in ports in $::env(CHECK_DEF)"
}

puts [format "%-6s %-10s %8s %9s" chain clock flops inverted]
foreach chain $chains {
    lassign $chain index length inverted clock
    puts [format "%-6d %-10s %8d %9s" $index $clock $length [expr {$inverted ? "yes" : "no"}]]
}

# Chain table for the shift testbench
set file [open $::env(CHECK_CHAINS_SVH) w]
set count [llength $chains]
puts $file "localparam int CHAINS = $count;"
puts $file "localparam int CHAIN_LENGTH \[$count\] = '{[join [lmap chain $chains {lindex $chain 1}] {, }]};"
puts $file "localparam bit CHAIN_INVERTED \[$count\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};"
puts $file "localparam bit CHAIN_ON_APB_CLK \[$count\] = '{[join [lmap chain $chains {expr {[lindex $chain 3] eq {apb_clk}}}] {, }]};"
close $file
