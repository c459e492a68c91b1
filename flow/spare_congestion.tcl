# Global route demand at the spare groups
# A later metal fix must find its tracks beside a group without moving a cell, so each group's area,
# grown by the blockage margin, must keep routing resource free on every layer.

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(FLOW_INPUT) holds no global route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set margin [expr {round($::env(SPARE_BLOCKAGE_MARGIN) * $dbu)}]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers $layer
    }
}

# Index range of the gcells that a span overlaps
proc cells_over {lines low high} {
    set first [expr {max([lsearch -integer -bisect $lines $low], 0)}]
    set last [expr {max([lsearch -integer -bisect $lines [expr {$high - 1}]], 0)}]
    return [list $first $last]
}

# Groups by their tie cells
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^$::env(SPARE_PREFIX)_g(\\d+)_$::env(SPARE_TIE)\$" [$inst getName] -> group]} {
        lappend groups $group
    }
}
set groups [lsort $groups]
if {![llength $groups]} {
    error "no spare groups in $::env(FLOW_INPUT)"
}

set report [open $::env(SPARE_CONGESTION_REPORT) w]
puts $report [format "%-6s %s %7s  %s" group [join [lmap layer $layers {format %6s [$layer getName]}] " "] worst "layer"]
set over {}
set worst_all 0.0
foreach group $groups {
    set box {}
    foreach inst [$block getInsts] {
        if {![string match "$::env(SPARE_PREFIX)_g${group}_*" [$inst getName]]} continue
        set cell [$inst getBBox]
        if {![llength $box]} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        }
        set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
            [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
    lassign $box x0 y0 x1 y1
    lassign [cells_over $grid_x [expr {$x0 - $margin}] [expr {$x1 + $margin}]] i0 i1
    lassign [cells_over $grid_y [expr {$y0 - $margin}] [expr {$y1 + $margin}]] j0 j1
    set shares {}
    set worst 0.0
    set worst_layer ""
    foreach layer $layers {
        set capacity 0
        set usage 0
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                incr capacity [expr {round([$grid getCapacity $layer $i $j])}]
                incr usage [expr {round([$grid getUsage $layer $i $j])}]
            }
        }
        set share [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}]
        lappend shares [format %5.1f%% $share]
        if {$share > $worst} {
            set worst $share
            set worst_layer [$layer getName]
        }
    }
    puts $report [format "%-6s %s %6.1f%%  %s" g$group [join $shares " "] $worst $worst_layer]
    set worst_all [expr {max($worst_all, $worst)}]
    if {$worst >= 100.0} {
        lappend over g$group
    }
}
close $report

puts [format "Spare groups: %d, worst global route demand %.1f%%" [llength $groups] $worst_all]
if {[llength $over]} {
    error "global route demand is 100% or more at spare groups [join $over { }]"
}
