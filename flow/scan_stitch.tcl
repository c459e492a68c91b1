# Scan stitching by location, after the first global placement

source flow/load.tcl
source flow/scan.tcl

set dbu [$block getDefUnits]
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]

set first_stages [synchronizer_first_stages]

# Scan flops of one clock, as {instance x y}
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} continue
        lappend flops [list $inst {*}[$inst getLocation]]
    }
    return $flops
}

# Removes the cells that drove a net whose loads are gone, as the tie cell and buffer of a scan output.
proc remove_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
        set driver [$term getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inputs [lmap term [$driver getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        $term getNet
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_driver $input
    }
}

# Links scan_in, the flops and scan_out of one chain.
proc stitch {index flops} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [link_chain $index [$scan_in getNet] $flops]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_driver $tied
    $scan_out connect $previous
}

# Core clock chains
# Chains 0 to 7 take equal shares of the core_clk flops, each a slice of the strip from west to east.
set core_flops [lsort -integer -index 1 [scan_flops core_clk]]
set chains $::env(SCAN_CHAINS_CORE)
set total [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set flops [lmap flop [lrange $core_flops $first $last] {lindex $flop 0}]
    set order [end_off_first_stage [column_order $flops $column_width] $first_stages]
    stitch $chain $order
    puts "Scan chain $chain: core_clk, [llength $order] flops"
}

# APB clock chain
# Chain 8 takes the apb_clk flops, so that no chain crosses a clock domain.
set order [end_off_first_stage [column_order [lmap flop [scan_flops apb_clk] {lindex $flop 0}] $column_width] $first_stages]
stitch $chains $order
puts "Scan chain $chains: apb_clk, [llength $order] flops"

check_scan_inputs
check_constraints

write_db $out.odb
write_def $out.def
write_verilog $out.v
write_equivalence_netlist $out.equiv.v
