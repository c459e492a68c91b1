# Scan stitching by location, after the first global placement

source flow/load.tcl

set dbu [$block getDefUnits]
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]

# Every first stage of a synchronizer is an endpoint of a path from the other clock or from a reset
# pin. A chain must not end on one, since its scan output would then carry an unsynchronized signal.
set first_stages [dict create]
set crossings [concat \
    [find_timing_paths -from [get_clocks apb_clk] -to [get_clocks core_clk] -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -from [get_clocks core_clk] -to [get_clocks apb_clk] -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -from [get_ports {core_rst_n apb_rst_n}] -group_path_count 100000 -endpoint_path_count 1]]
foreach path $crossings {
    dict set first_stages [$block findInst [get_full_name [[$path pin] instance]]] 1
}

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

# Orders flops in columns, up one column and down the next, and keeps a first stage off the end.
proc snake {flops column_width first_stages} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $column_width}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $first_stages [lindex $order $last]]} break
    }
    if {$last < 0} {
        error "a scan chain holds only synchronizer first stages"
    }
    return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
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
    set previous [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
            $output connect $previous
        }
    }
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
    set order [snake [lrange $core_flops $first $last] $column_width $first_stages]
    stitch $chain $order
    puts "Scan chain $chain: core_clk, [llength $order] flops"
}

# APB clock chain
# Chain 8 takes the apb_clk flops, so that no chain crosses a clock domain.
set order [snake [scan_flops apb_clk] $column_width $first_stages]
stitch $chains $order
puts "Scan chain $chains: apb_clk, [llength $order] flops"

set open 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    error "$open scan inputs are left open"
}

check_constraints

write_db $out.odb
write_def $out.def
write_verilog $out.v
write_equivalence_netlist $out.equiv.v
