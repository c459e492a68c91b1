# Spare cell groups of a layout: contents, tie-offs, spare flop scan and clocks, and reach over the core

source [file join [file dirname [info script]] scan_trace.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# Faults by part of the check, printed after the tables
set parts {groups "Group contents" tie "Tie-offs" flops "Spare flops" reach "Reach"}
set with_list [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""}]
if {$with_list} {
    set parts [linsert $parts 2 used "Used cells"]
}
set faults [dict create]
foreach part [dict keys $parts] {
    dict set faults $part {}
}
proc fault {part message} {
    dict lappend ::faults $part $message
}

proc count_of {count noun} {
    return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

# Settings
set prefix $::env(SPARE_PREFIX)
lassign $::env(SPARE_GRID) columns rows
set group_count [expr {$columns * $rows}]
set kinds [dict create {*}$::env(SPARE_CELLS)]
set flop_kinds $::env(SPARE_FLOPS)
set tie_kind $::env(SPARE_TIE)
set max_distance $::env(SPARE_MAX_DISTANCE)
set core_chains $::env(SCAN_CHAINS_CORE)
set gate_regexp $::env(SPARE_GATE_REGEXP)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach kind [concat $flop_kinds $tie_kind] {
    if {![dict exists $kinds $kind]} {
        error "SPARE_CELLS has no kind $kind"
    }
}
if {[llength $flop_kinds] != 2} {
    error "SPARE_FLOPS must name two flops, for the accumulate and the requantize clock gate"
}
set gate_kinds [lmap kind [dict keys $kinds] {
    if {$kind in $flop_kinds || $kind eq $tie_kind} continue
    set kind
}]
dict for {kind master} $kinds {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "no master $master for spare $kind"
    }
}

# Connection list of a metal fix
# The cells that it names are used: each listed pin must be on its listed net and their other inputs
# stay on the tie net. Every other spare keeps the rules of an unused cell.
set used [dict create]
set listed_groups [dict create]
if {$with_list} {
    source [file join [file dirname [info script]] .. flow connections.tcl]
    foreach row [read_connections $::env(CHECK_SPARES_USED)] {
        lassign $row group instance pin net kind
        dict set used $instance $pin $net
        dict set listed_groups $instance $group
    }
}

proc listed_pins {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::used $name]} {
        return [dict get $::used $name]
    }
    return {}
}

# Macros and bands
# The bands are equal shares of the core, one for each lane pair, as in the floorplan.
set halos {}
set pair_boxes [dict create]
set param_box ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $::env(PARAM_RAM_MASTER)} {
        set param_box $box
    } elseif {$master eq $::env(ACC_RAM_MASTER)} {
        if {![regexp $::env(ACC_RAM_REGEXP) $name -> pair bank]} {
            error "accumulator macro $name does not match ACC_RAM_REGEXP"
        }
        dict lappend pair_boxes $pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$param_box eq "" || ![dict size $pair_boxes]} {
    error "$::env(CHECK_DEF) lacks the parameter macro or the accumulator macros"
}
set pairs [dict size $pair_boxes]
set band_width [expr {double([$core dx]) / $pairs}]
set acc_halo_top 0
dict for {pair boxes} $pair_boxes {
    foreach box $boxes {
        set acc_halo_top [expr {max($acc_halo_top, [lindex $box 3] + $halo_y)}]
    }
}
set west_end [expr {[tcl::mathfunc::min {*}[lmap box [dict get $pair_boxes 0] {lindex $box 0}]] - $halo_x}]
set param_halo_box [list [expr {[$param_box xMin] - $halo_x}] [expr {[$param_box yMin] - $halo_y}] \
    [expr {[$param_box xMax] + $halo_x}] [expr {[$param_box yMax] + $halo_y}]]

# The band of a group and the clocks of its two flops, as {band clock0 clock1}, from the group's centre
# and its grid point. A group whose grid point fell on the parameter macro and that now stands west of
# band 0's pair, below the macro's top, serves the APB logic and the core side of the crossings with one
# flop of each clock. Above the accumulator halos the flops take the ungated core clock. Below them the
# even grid rows take the pair's even lane and the odd rows its odd lane, so that each lane finds both of
# its gates' clocks along its band.
proc band_clocks {x y column row} {
    global core band_width pairs acc_halo_top west_end param_halo_box columns rows
    set grid_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / double($columns)}]
    set grid_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / double($rows)}]
    lassign $param_halo_box px0 py0 px1 py1
    set from_param [expr {$grid_x > $px0 && $grid_x < $px1 && $grid_y > $py0 && $grid_y < $py1}]
    if {$y > $acc_halo_top} {
        return {north core_clk core_clk}
    }
    if {$from_param && $x < $west_end} {
        if {$y < $py1} {
            return {apb apb_clk core_clk}
        }
        return {west core_clk core_clk}
    }
    set pair [expr {max(0, min(int(($x - [$core xMin]) / $band_width), $pairs - 1))}]
    set lane [expr {2 * $pair + $row % 2}]
    return [list "pair $pair" lane$lane.accumulate lane$lane.requantize]
}

# Group contents
# A placed DEF reads back FIXED cells as FIRM.
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}_* $name]} continue
    if {![regexp "^${prefix}_g(\\d+)_(\\w+)\$" $name -> number kind] || [scan $number %d] >= $group_count \
            || ![dict exists $kinds $kind]} {
        fault groups "$name is not a cell of any spare group"
        continue
    }
    dict set groups $number $kind $inst
}

set spare_cells 0
set spare_area 0.0
set complete {}
set group_use [dict create]
set table {}
for {set index 0} {$index < $group_count} {incr index} {
    set group [format %02d $index]
    set cells {}
    if {[dict exists $groups $group]} {
        set cells [dict get $groups $group]
    }
    set whole 1
    set x0 ""
    set used_kinds {}
    dict for {kind master} $kinds {
        set name ${prefix}_g${group}_$kind
        if {[dict exists $used $name]} {
            lappend used_kinds $kind
        }
        if {![dict exists $cells $kind]} {
            fault groups "$name is missing"
            set whole 0
            continue
        }
        set inst [dict get $cells $kind]
        set box [$inst getBBox]
        incr spare_cells
        set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        if {[[$inst getMaster] getName] ne $master} {
            fault groups "$name is [[$inst getMaster] getName], not $master"
            set whole 0
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault groups "$name is [$inst getPlacementStatus], not FIXED"
            set whole 0
        }
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set group_use $group $used_kinds
    if {$x0 eq ""} {
        lappend table [list $group "" "" "" {} [dict size $kinds]]
        continue
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$whole && ![llength $used_kinds]} {
        lappend complete [list $group $x $y]
    }
    lappend table [list $group $x $y [band_clocks $x $y [expr {$index / $rows}] [expr {$index % $rows}]] $cells \
        [expr {[dict size $kinds] - [dict size $cells]}]]
}

# Used cells
# A listed pin left on its tie net or on a flop's scan input is named as such, since that is how a
# connection that the fix missed shows.
set listed_pins 0
dict for {instance pins} $used {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    }
    if {$inst eq "NULL"} {
        fault used "listed cell $instance is not in the layout"
        continue
    }
    set group [dict get $listed_groups $instance]
    if {[regexp "^${prefix}_(g\\d+)_" $instance -> spare_group] && $spare_group ne $group} {
        fault used "$instance is listed in group $group"
    }
    set tie_name [expr {[string match g* $group] ? "${prefix}_${group}_tielo" : ""}]
    set scan_term [$inst findITerm SI]
    set scan_net [expr {$scan_term eq "NULL" ? "NULL" : [$scan_term getNet]}]
    dict for {pin net} $pins {
        incr listed_pins
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            fault used "$instance has no pin $pin"
            continue
        }
        set found [$term getNet]
        if {$found eq "NULL"} {
            fault used "listed pin $pin of $instance is open, not on $net"
        } elseif {[$found getName] eq $net} {
            continue
        } elseif {[$found getName] eq $tie_name} {
            fault used "listed pin $pin of $instance is on its group's tie net, not on $net"
        } elseif {$pin eq "D" && $found eq $scan_net} {
            fault used "listed pin D of $instance is on its scan input's net [$found getName], not on $net"
        } else {
            fault used "listed pin $pin of $instance is on [$found getName], not on $net"
        }
    }
}

# Tie-offs
# Every gate input is on the net that its group's tie cell drives, and no gate output has a load.
# Listed pins of used gates are the used cells' part.
proc loads {net except} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && $term ne $except} {
            incr count
        }
    }
    return $count
}

set gate_count 0
foreach row $table {
    lassign $row group x y band cells
    set tie_net NULL
    if {[dict exists $cells $tie_kind]} {
        set tie [dict get $cells $tie_kind]
        set tie_net [[output_term $tie] getNet]
        if {$tie_net eq "NULL"} {
            fault tie "the output of [$tie getName] is open"
        } else {
            if {[$tie_net getName] ne "${prefix}_g${group}_tielo"} {
                fault tie "[$tie getName] drives [$tie_net getName], not ${prefix}_g${group}_tielo"
            }
            foreach port [$tie_net getBTerms] {
                fault tie "tie net [$tie_net getName] reaches port [$port getName]"
            }
            set gates [lmap kind $gate_kinds {
                if {![dict exists $cells $kind]} continue
                dict get $cells $kind
            }]
            foreach term [$tie_net getITerms] {
                set inst [$term getInst]
                if {$inst eq $tie} continue
                if {[$term isOutputSignal]} {
                    fault tie "tie net [$tie_net getName] is also driven by [$inst getName]"
                } elseif {$inst ni $gates} {
                    fault tie "tie net [$tie_net getName] also feeds [[$term getMTerm] getName] of [$inst getName]"
                }
            }
        }
    }
    foreach kind $gate_kinds {
        if {![dict exists $cells $kind]} continue
        set inst [dict get $cells $kind]
        incr gate_count
        set listed [listed_pins $inst]
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            set net [$term getNet]
            if {[dict exists $listed $pin]} continue
            if {[$term isInputSignal]} {
                if {$net eq "NULL"} {
                    fault tie "input $pin of [$inst getName] is open"
                } elseif {$net ne $tie_net} {
                    fault tie "input $pin of [$inst getName] is on [$net getName], not on its group's tie net"
                }
            } elseif {[$term isOutputSignal] && $net ne "NULL" && [set count [loads $net $term]]} {
                fault tie "output $pin of [$inst getName] is on net [$net getName], which has [count_of $count load]"
            }
        }
    }
}

# Scan chains
set positions [dict create]
set chain_table {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    if {[catch {trace_chain $block $chain} result]} {
        fault flops "scan chain $chain cannot be traced: $result"
        lappend chain_table [list $chain "" 0]
        continue
    }
    set flops [lindex $result 0]
    set spares 0
    set position 0
    foreach flop $flops {
        dict set positions $flop [list $chain [incr position]]
        if {[string match ${prefix}_* [$flop getName]]} {
            incr spares
        }
    }
    lappend chain_table [list $chain [llength $flops] $spares]
}
if {![llength $chain_table]} {
    fault flops "the layout has no scan_in ports"
}

# The first net back from a net through buffers and hold cells
proc buffered_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# The port that a net reaches back through buffers and inverters, as {port inversions}
proc driving_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [list [$port getName] $inversions]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || !([is_buffer $driver] || [is_inverter $driver])} break
        if {[is_inverter $driver]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The clock of a flop as apb_clk, core_clk or laneL.UNIT for a lane's clock gate, and the gate
proc flop_clock {inst} {
    lassign [clock_source $inst] port path
    set gate ""
    foreach cell $path {
        if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
            if {$gate eq ""} {
                set gate $cell
            }
        } elseif {!([is_buffer $cell] || [is_inverter $cell])} {
            error "the clock of [$inst getName] passes through [$cell getName] ([[$cell getMaster] getName])"
        }
    }
    if {$gate eq ""} {
        return [list $port ""]
    }
    set name [string map {\\ {}} [$gate getName]]
    if {$port eq "core_clk" && [regexp $::gate_regexp $name -> lane unit]} {
        return [list lane$lane.$unit $name]
    }
    return [list "$port through $name" $name]
}

# Spare flops
# A spare flop loads its own scan input in capture, so D and SI share a net. Hold repair after the
# tree may give D or SI a delay cell of its own, so a D that reaches SI's signal through buffers and
# hold cells only is accepted and counted. The apb_clk flops are in the last chain and the core_clk
# flops in the others.
set clock_counts [dict create]
set group_clocks [dict create]
set flop_count 0
set used_flops 0
set buffered_data {}
foreach row $table {
    lassign $row group x y band cells
    set clocks {}
    foreach kind $flop_kinds expected [lrange $band 1 2] {
        if {![dict exists $cells $kind]} {
            lappend clocks -
            continue
        }
        set inst [dict get $cells $kind]
        set name [$inst getName]
        incr flop_count
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
            lappend clocks -
            continue
        }
        set scan_net [[$inst findITerm SI] getNet]
        set data_net [[$inst findITerm D] getNet]
        if {$scan_net eq "NULL"} {
            fault flops "SI of $name is open"
        } elseif {[dict exists [listed_pins $inst] D]} {
            incr used_flops
        } elseif {$data_net eq "NULL"} {
            fault flops "D of $name is open"
        } elseif {$data_net ne $scan_net} {
            if {[buffered_source $data_net] eq [buffered_source $scan_net]} {
                lappend buffered_data $name
            } else {
                fault flops "D of $name is on [$data_net getName], not on its scan input's signal (SI on [$scan_net getName])"
            }
        }
        lassign [driving_port [[$inst findITerm SE] getNet]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            fault flops "SE of $name is not driven from scan_en"
        }
        if {[catch {flop_clock $inst} result]} {
            fault flops $result
            lappend clocks ?
            continue
        }
        lassign $result clock gate
        lappend clocks $clock
        dict incr clock_counts [regsub {^lane\d+\.} $clock {}]
        if {$clock ne $expected} {
            set where [lindex $band 0]
            if {[string match pair* $where]} {
                set where "lane pair [lindex $where 1], grid row [expr {[scan $group %d] % $rows}]"
            }
            fault flops "$name is clocked from $clock, not from $expected as its band ($where) calls for"
        }
        if {![dict exists $positions $inst]} {
            fault flops "$name is on no scan chain"
            continue
        }
        set chain [lindex [dict get $positions $inst] 0]
        if {$clock eq "apb_clk" && $chain != $core_chains} {
            fault flops "$name is on apb_clk but in scan chain $chain, not the apb_clk chain $core_chains"
        } elseif {$clock ne "apb_clk" && $chain >= $core_chains} {
            fault flops "$name is on $clock but in the apb_clk scan chain $chain"
        }
    }
    dict set group_clocks $group $clocks
}

# Reach
# Every point of the rows outside the macro halos, on a grid of at most 1 um along each row and at each
# row's middle across, must lie within the distance of a complete group's centre.
proc in_halo {x y} {
    foreach halo $::halos {
        lassign $halo x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc worst_point {rows centres step} {
    set worst {-1 0 0 ""}
    set points 0
    set beyond 0
    foreach row $rows {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set steps [expr {max(1, int(ceil(double([$box dx]) / $step)))}]
        for {set index 0} {$index <= $steps} {incr index} {
            set x [expr {[$box xMin] + double([$box dx]) * $index / $steps}]
            if {[in_halo $x $y]} continue
            incr points
            set nearest -1
            foreach centre $centres {
                lassign $centre group cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$nearest < 0 || $distance < $nearest} {
                    set nearest $distance
                    set nearest_group $group
                }
            }
            if {$nearest < 0} {
                return [list inf $x $y "" $points $points]
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $y $nearest_group]
            }
            if {[um $nearest] > $::max_distance} {
                incr beyond
            }
        }
    }
    return [list {*}$worst $points $beyond]
}

# A fix leaves the groups that it uses incomplete, so with a connection list the reach counts the
# complete groups that are left, and the next fix must still find one within the same distance.
lassign [worst_point [$block getRows] $complete $dbu] worst worst_x worst_y worst_group points beyond
if {!$points} {
    fault reach "the layout has no rows outside the macro halos"
} elseif {$worst eq "inf"} {
    fault reach "no group is complete, so no point of the standard-cell area is within reach"
} elseif {[um $worst] > $max_distance} {
    fault reach [format "point (%.2f, %.2f) um of the standard-cell area is %.2f um from the nearest complete group (g%s), more than %s um" \
        [um $worst_x] [um $worst_y] [um $worst] $worst_group $max_distance]
}

# Tables
set used_groups [lmap group [dict keys $group_use] {
    if {![llength [dict get $group_use $group]]} continue
    set group g$group
}]
if {$with_list} {
    puts [format "Spare groups: %d on a %d by %d grid, %d used, %d complete and unused, %d cells of %d kinds, %d gates, %d flops, %.2f um2" \
        $group_count $columns $rows [llength $used_groups] [llength $complete] $spare_cells [dict size $kinds] \
        $gate_count $flop_count $spare_area]
} else {
    puts [format "Spare groups: %d on a %d by %d grid, %d complete, %d cells of %d kinds, %d gates, %d flops, %.2f um2" \
        $group_count $columns $rows [llength $complete] $spare_cells [dict size $kinds] $gate_count $flop_count $spare_area]
}
puts ""
set header [format "%-5s %9s %9s  %-10s %-20s %-20s %s" group "x (um)" "y (um)" band [lindex $flop_kinds 0] \
    [lindex $flop_kinds 1] "missing cells"]
puts [expr {$with_list ? "$header  used cells" : $header}]
foreach row $table {
    lassign $row group x y band cells missing
    set clocks [dict get $group_clocks $group]
    set use [expr {$with_list ? [format "%-13d  %s" $missing [join [dict get $group_use $group]]] : $missing}]
    if {$x eq ""} {
        puts [format "%-5s %9s %9s  %-10s %-20s %-20s %s" g$group - - - - - $use]
        continue
    }
    puts [format "%-5s %9.3f %9.3f  %-10s %-20s %-20s %s" g$group [um $x] [um $y] [lindex $band 0] \
        {*}$clocks $use]
}
puts ""
puts [format "%-6s %8s %12s" chain flops "spare flops"]
foreach row $chain_table {
    puts [format "%-6d %8s %12d" {*}$row]
}
puts ""
puts [format "%-12s %12s" clock "spare flops"]
foreach clock [lsort [dict keys $clock_counts]] {
    puts [format "%-12s %12d" $clock [dict get $clock_counts $clock]]
}
puts ""
if {[llength $buffered_data]} {
    puts "D joined to SI's signal through buffers or hold cells: [join $buffered_data {, }]"
}

# Verdict
foreach {part title} $parts {
    set messages [dict get $faults $part]
    foreach message $messages {
        puts "FAIL: $message"
    }
}
set summaries [dict create \
    groups "all $group_count groups are complete, each of its [dict size $kinds] kinds with its master and FIXED" \
    tie "every input of the $gate_count spare gates is on its group's tie net and every gate output is open" \
    flops "every one of the $flop_count spare flops has D on its own scan input ([llength $buffered_data] through buffers or hold cells), is in a chain and on its band's clock" \
    reach [format "every one of %d points of the standard-cell area is within %s um of a complete group (worst %.2f um at (%.2f, %.2f) um, g%s)" \
        $points $max_distance [um [expr {$worst eq "inf" ? 0 : $worst}]] [um $worst_x] [um $worst_y] $worst_group]]
if {$with_list} {
    dict set summaries used "all $listed_pins listed pins of [dict size $used] cells are on their listed nets"
    dict set summaries tie "every unlisted input of the $gate_count spare gates is on its group's tie net and every unlisted gate output is open"
    dict set summaries flops "every one of the $flop_count spare flops is in a chain and on its band's clock, and the [expr {$flop_count - $used_flops}] unused ones have D on their own scan input ([llength $buffered_data] through buffers or hold cells)"
    if {$worst eq "inf"} {
        set reach_figure "no complete unused group is left"
    } else {
        set reach_figure [format "worst point (%.2f, %.2f) um is %.2f um from the nearest complete unused group (g%s), %d of %d points beyond %s um" \
            [um $worst_x] [um $worst_y] [um $worst] $worst_group $beyond $points $max_distance]
    }
    dict set summaries reach "[llength $used_groups] groups used ([join $used_groups {, }]); $reach_figure"
}
set failed 0
foreach {part title} $parts {
    set count [llength [dict get $faults $part]]
    if {$count} {
        puts "FAIL: $title: [count_of $count fault]"
        incr failed $count
    } else {
        puts "PASS: [dict get $summaries $part]"
    }
}
if {$failed} {
    puts "FAIL: spare check: [count_of $failed fault]"
    exit 1
}
puts "PASS: spare check"
