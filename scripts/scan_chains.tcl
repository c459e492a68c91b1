# Scan chains of a stitched layout, traced from each scan input to its scan output

source [file join [file dirname [info script]] scan_trace.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Trace
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lassign [trace_chain $block $index] flops inversions
    set clocks {}
    foreach flop $flops {
        dict set clocks [clock_port $flop] 1
    }
    if {[dict size $clocks] != 1} {
        error "scan chain $index holds flops of [join [dict keys $clocks] {, }]"
    }
    lappend chains [list $index [llength $flops] [expr {$inversions % 2}] [dict keys $clocks]]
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
