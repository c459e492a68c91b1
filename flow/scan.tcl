# Scan chain procedures of the stitching and clock tree stages

# Every first stage of a synchronizer is an endpoint of a path from the other clock or from a reset
# pin. A chain must not end on one, since its scan output would then carry an unsynchronized signal.
proc synchronizer_first_stages {} {
    set block [ord::get_db_block]
    set first_stages [dict create]
    set crossings [concat \
        [find_timing_paths -from [get_clocks apb_clk] -to [get_clocks core_clk] -group_path_count 100000 -endpoint_path_count 1] \
        [find_timing_paths -from [get_clocks core_clk] -to [get_clocks apb_clk] -group_path_count 100000 -endpoint_path_count 1] \
        [find_timing_paths -from [get_ports {core_rst_n apb_rst_n}] -group_path_count 100000 -endpoint_path_count 1]]
    foreach path $crossings {
        dict set first_stages [$block findInst [get_full_name [[$path pin] instance]]] 1
    }
    return $first_stages
}

# Flops in columns, up one column and down the next
proc column_order {flops column_width} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {$x / $column_width}]
        lappend keyed [list $flop $column [expr {$column % 2 ? -$y : $y}]]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# A spare flop's data input is a functional load of the flop ahead of it in its chain, so a spare that
# follows a synchronizer's first stage would give that stage a second load. Such a spare moves ahead of
# the first stage.
proc spares_off_first_stages {flops first_stages} {
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set ahead [lindex $flops [expr {$index - 1}]]
        if {[is_spare $flop] && [dict exists $first_stages $ahead]} {
            set flops [lreplace $flops [expr {$index - 1}] $index $flop $ahead]
            set index 0
        }
    }
    return $flops
}

# Moves the last flop that is not a synchronizer's first stage, nor a spare, to the end of a chain.
proc end_off_first_stage {flops first_stages} {
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        set flop [lindex $flops $last]
        if {![dict exists $first_stages $flop] && ![is_spare $flop]} break
    }
    if {$last < 0} {
        error "a scan chain holds only synchronizer first stages"
    }
    return [concat [spares_off_first_stages [lreplace $flops $last $last] $first_stages] [list [lindex $flops $last]]]
}

# A spare flop's data input is joined to its scan input, so it follows every new link.
proc is_spare {inst} {
    return [expr {[info exists ::env(SPARE_PREFIX)] && [string match $::env(SPARE_PREFIX)_* [$inst getName]]}]
}

# Links the scan inputs of a chain's flops, from the net that feeds the first, and gives the last output.
proc link_chain {chain previous flops} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        if {[is_spare $flop]} {
            [$flop findITerm D] connect $previous
        }
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
            $output connect $previous
        }
    }
    return $previous
}

# Every scan input must be linked.
proc check_scan_inputs {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            incr open
        }
    }
    if {$open} {
        error "$open scan inputs are left open"
    }
}

# Scan order by clock leaf
# The chains are first stitched by location, before the tree exists, so consecutive flops often sit on
# different leaves and each such link needs hold buffers. Once the tree is built the core_clk chains are
# cut again from the leaves. Flops of one leaf follow each other, and a chain passes from leaf to leaf
# in falling order of clock arrival at the fast corner, so that a link between leaves launches no
# earlier than it captures.

# Flops of one clock by the leaf net on their clock pins, with each leaf's centre and arrival
proc scan_leaves {clock scene} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} continue
        dict lappend members [[$inst findITerm CLK] getNet] $inst
    }
    set leaves {}
    dict for {net flops} $members {
        set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
        set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
        set pin [get_pins "[get_full_name [get_cells [[lindex $flops 0] getName]]]/CLK"]
        set arrival [clock_arrival $pin $scene $clock]
        if {$arrival eq ""} {
            error "no $clock arrival at [[lindex $flops 0] getName] in scene $scene"
        }
        lappend leaves [list $net $flops [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $arrival]
    }
    return $leaves
}

# The net that a scan port reaches through its port buffer
proc port_buffer_net {port} {
    set net [$port getNet]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                return [$output getNet]
            }
        }
    }
    return $net
}

# Removes buffers and inverters left with no load once the old links are gone, back to a kept net.
proc remove_dead_repeaters {net keep} {
    if {$net eq "NULL" || $net in $keep || [llength [$net getBTerms]]} return
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
        set driver [$term getInst]
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_dead_repeaters $input $keep
}

# The clock gate ahead of a leaf net, through the tree's buffers and inverters, or the leaf net itself
# where no gate feeds it
proc leaf_gate {net} {
    set start $net
    while {$net ne "NULL"} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return $start
}

# Orders a chain's leaves in groups, one group for the leaves behind each clock gate and one for each
# ungated leaf, so that a gate's registers follow each other. The group with the westernmost leaf comes
# first and the next group by its westernmost leaf last; the others follow in falling order of their
# latest arrival, and within a group the leaves do.
proc gate_leaf_order {leaves} {
    set groups [dict create]
    foreach leaf $leaves {
        dict lappend groups [leaf_gate [lindex $leaf 0]] $leaf
    }
    set keyed {}
    dict for {gate members} $groups {
        set west [tcl::mathfunc::min {*}[lmap leaf $members {lindex $leaf 2}]]
        set latest [tcl::mathfunc::max {*}[lmap leaf $members {lindex $leaf 4}]]
        lappend keyed [list [lsort -real -decreasing -index 4 $members] $west $latest]
    }
    set by_x [lsort -real -index 1 $keyed]
    if {[llength $by_x] > 2} {
        set middle [lsort -real -decreasing -index 2 [lrange $by_x 2 end]]
        set ordered [list [lindex $by_x 0] {*}$middle [lindex $by_x 1]]
    } else {
        set ordered $by_x
    }
    return [concat {*}[lmap group $ordered {lindex $group 0}]]
}

proc order_scan_chains {clock chains scene column_width first_stages} {
    set block [ord::get_db_block]

    # Chain ends
    # Each chain starts on the net behind its scan_in port buffer and ends on the input of its scan_out
    # port buffer.
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [port_buffer_net [$block findBTerm "scan_in\[$chain\]"]]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tail NULL
        foreach term [[$scan_out getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set tail [[$term getInst] findITerm A]
            }
        }
        if {$tail eq "NULL"} {
            error "scan_out\[$chain\] has no port buffer"
        }
        lappend tails $tail
    }

    # Old links
    set leaves [scan_leaves $clock $scene]
    set old_nets {}
    foreach leaf $leaves {
        foreach flop [lindex $leaf 1] {
            set input [$flop findITerm SI]
            lappend old_nets [$input getNet]
            $input disconnect
            if {[is_spare $flop]} {
                [$flop findITerm D] disconnect
            }
        }
    }
    foreach tail $tails {
        lappend old_nets [$tail getNet]
        $tail disconnect
    }
    foreach net [lsort -unique $old_nets] {
        remove_dead_repeaters $net $heads
    }

    # Chains
    # The leaves, from west to east, are dealt out in equal shares. Each chain starts and ends on its
    # two westernmost leaves, which face the ports, and takes the others in falling order of arrival.
    # Where SCAN_GATE_ORDER is 1, the leaves behind one clock gate are dealt out together, at the place
    # of the gate's westernmost leaf, and each chain keeps them together.
    set gate_order [expr {[info exists ::env(SCAN_GATE_ORDER)] && $::env(SCAN_GATE_ORDER)}]
    set order {}
    if {$gate_order} {
        set dealt [dict create]
        foreach leaf [lsort -real -index 2 $leaves] {
            dict lappend dealt [leaf_gate [lindex $leaf 0]] $leaf
        }
        set sorted_leaves [concat {*}[dict values $dealt]]
    } else {
        set sorted_leaves [lsort -real -index 2 $leaves]
    }
    foreach leaf $sorted_leaves {
        foreach flop [column_order [lindex $leaf 1] $column_width] {
            lappend order [list $flop $leaf]
        }
    }
    set total [llength $order]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set share [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set parts [dict create]
        foreach item $share {
            lassign $item flop leaf
            dict lappend parts $leaf $flop
        }
        if {$gate_order} {
            set ordered_leaves [gate_leaf_order [dict keys $parts]]
        } else {
            set by_x [lsort -real -index 2 [dict keys $parts]]
            if {[llength $by_x] > 2} {
                set middle [lsort -real -decreasing -index 4 [lrange $by_x 2 end]]
                set ordered_leaves [list [lindex $by_x 0] {*}$middle [lindex $by_x 1]]
            } else {
                set ordered_leaves $by_x
            }
        }
        set flops [concat {*}[lmap leaf $ordered_leaves {dict get $parts $leaf}]]

        set flops [end_off_first_stage $flops $first_stages]
        [lindex $tails $chain] connect [link_chain $chain [lindex $heads $chain] $flops]

        set crossings [expr {[llength $ordered_leaves] - 1}]
        puts "Scan chain $chain: $clock, [llength $flops] flops on [llength $ordered_leaves] leaves, $crossings links between leaves"
    }
}
