# Spare cell groups for metal-only fixes, placed and fixed before global placement

source flow/load.tcl

set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Group contents
# Cells by kind, and the kinds of each row of a group from south to north. The flops sit at the west end
# of the two lower rows and the tie cell in the middle of the group, so the tie net stays short.
set kinds [dict create {*}$::env(SPARE_CELLS)]
set group_rows {
    {flop0 aoi0 inv0}
    {flop1 oai0 inv1}
    {aoi1 tie oai1 xor0}
    {nand0 nand1 nor0 nor1 buf0 hold0}
}
set listed [lsort [concat {*}$group_rows]]
if {$listed ne [lsort [dict keys $kinds]]} {
    error "the group rows hold $listed, SPARE_CELLS names [lsort [dict keys $kinds]]"
}
set masters [dict create]
dict for {kind name} $kinds {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name for spare $kind"
    }
    dict set masters $kind $master
}

# A cell is followed by one free site, for pin access of a later fix.
set group_width 0
foreach row $group_rows {
    set width 0
    foreach kind $row {
        incr width [expr {[[dict get $masters $kind] getWidth] + $site_width}]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# Macro boxes with their halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list $inst [expr {[$box xMin] - [um $halo_x]}] [expr {[$box yMin] - [um $halo_y]}] \
        [expr {[$box xMax] + [um $halo_x]}] [expr {[$box yMax] + [um $halo_y]}]]
}

proc group_box {x y} {
    global group_width group_height
    return [list [expr {$x - $group_width / 2}] [expr {$y - $group_height / 2}] \
        [expr {$x + $group_width / 2}] [expr {$y + $group_height / 2}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc on_halo {x y} {
    global halos
    foreach halo $halos {
        if {[overlaps [group_box $x $y] [lrange $halo 1 4]]} {
            return 1
        }
    }
    return 0
}

proc inside_core {x y} {
    global core
    lassign [group_box $x $y] x0 y0 x1 y1
    return [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
}

# Grid
# One point at the centre of each cell of an even grid over the core
lassign $::env(SPARE_GRID) columns rows
set cell_x [expr {double([$core dx]) / $columns}]
set cell_y [expr {double([$core dy]) / $rows}]
set points [dict create]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        dict set points [format %02d [expr {$column * $rows + $row}]] [list \
            [expr {round([$core xMin] + ($column + 0.5) * $cell_x)}] \
            [expr {round([$core yMin] + ($row + 0.5) * $cell_y)}] grid $row]
    }
}

# Accumulator macro pins
# The loop logic gathers at the accumulator pins, where global routing is at its densest. A point on a
# lane pair's macros or within the near distance of a pin edge moves out to the aim distance from the
# pins, in its own row.
lassign $::env(SPARE_PIN_DISTANCE) near_distance aim_distance far_distance
set pairs [dict create]
foreach inst [macros_of $::env(ACC_RAM_MASTER)] {
    if {![regexp $::env(ACC_RAM_REGEXP) [string map {\\ {}} [$inst getName]] -> pair bank]} {
        error "accumulator macro [$inst getName] does not match ACC_RAM_REGEXP"
    }
    dict lappend pairs $pair $inst
}
set pair_boxes [dict create]
dict for {pair insts} $pairs {
    set box {}
    foreach halo $halos {
        if {[lindex $halo 0] ni $insts} continue
        lassign $halo inst x0 y0 x1 y1
        if {![llength $box]} {
            set box [list $x0 $y0 $x1 $y1]
        }
        set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
            [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
    }
    dict set pair_boxes $pair $box
}

dict for {pair insts} $pairs {
    foreach inst $insts {
        set box [$inst getBBox]
        set pin_x 0
        set pins 0
        foreach term [$inst getITerms] {
            if {[$term getSigType] ne "SIGNAL"} continue
            set pin_box [$term getBBox]
            incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pins
        }
        set pin_x [expr {$pin_x / $pins}]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set side -1
            set edge [$box xMin]
        } else {
            set side 1
            set edge [$box xMax]
        }
        for {set row 0} {$row < $rows} {incr row} {
            set nearest ""
            dict for {name point} $points {
                lassign $point x y how point_row
                if {$how ne "grid" || $point_row != $row} continue
                lassign [group_box $x $y] x0 y0 x1 y1
                if {$y1 <= [$box yMin] - [um $halo_y] || $y0 >= [$box yMax] + [um $halo_y]} continue
                set gap [expr {$side > 0 ? $x0 - $edge : $edge - $x1}]
                if {![overlaps [list $x0 $y0 $x1 $y1] [dict get $pair_boxes $pair]] && \
                        ($gap < 0 || $gap >= [um $near_distance])} continue
                if {$nearest eq "" || abs($x - $edge) < $nearest_distance} {
                    set nearest $name
                    set nearest_distance [expr {abs($x - $edge)}]
                }
            }
            if {$nearest eq ""} continue
            lassign [dict get $points $nearest] x y how point_row
            set moved ""
            for {set distance [um $aim_distance]} {$distance <= [um $far_distance]} {incr distance $site_width} {
                foreach offset [list $distance [expr {[um $aim_distance] * 2 - $distance}]] {
                    set candidate [expr {$edge + $side * $offset}]
                    if {$moved eq "" && $offset >= [um $near_distance] && ![on_halo $candidate $y]} {
                        set moved $candidate
                    }
                }
            }
            if {$moved eq ""} {
                error "no place for spare group $nearest between $near_distance and $far_distance um from the pins of [$inst getName]"
            }
            dict set points $nearest [list $moved $y pins $point_row]
        }
    }
}

# Other macros
# A point on the parameter macro or its halo moves to the nearest free place that keeps the minimum
# spacing to every other group.
set spacing [um $::env(SPARE_MIN_SPACING)]
proc crowded {x y self} {
    global points spacing
    dict for {name point} $points {
        if {$name eq $self} continue
        lassign $point px py
        if {hypot($px - $x, $py - $y) < $spacing} {
            return 1
        }
    }
    return 0
}

dict for {name point} $points {
    lassign $point x y how point_row
    if {![on_halo $x $y]} continue
    set best ""
    for {set cy [expr {[$core yMin] + $group_height / 2}]} {$cy <= [$core yMax] - $group_height / 2} {incr cy $row_height} {
        for {set cx [expr {[$core xMin] + $group_width / 2}]} {$cx <= [$core xMax] - $group_width / 2} {incr cx [um 0.5]} {
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$best ne "" && $distance >= $best_distance} continue
            if {[on_halo $cx $cy] || [crowded $cx $cy $name]} continue
            set best [list $cx $cy]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free place for spare group $name"
    }
    dict set points $name [list {*}$best macro $point_row]
}

# Clocks of the spare flops
# Beside a lane pair's macros the rows of groups take the pair's lanes in turn, even lanes in even rows,
# and each group's two flops hang on its lane's accumulate and requantize clock gates. The groups moved
# off the parameter macro into the channel at band 0's west end stand over the APB logic and the core
# side of the crossings, so each has one flop on apb_clk and one on the ungated core clock. The rest,
# above the macros, take the ungated core clock.
set gates [dict create]
foreach inst [$block getInsts] {
    if {[regexp $::env(SPARE_GATE_REGEXP) [string map {\\ {}} [$inst getName]] -> lane unit]} {
        dict set gates $lane $unit [[$inst findITerm GCLK] getNet]
    }
}
set core_clock [[$block findBTerm core_clk] getNet]
set apb_clock [[$block findBTerm apb_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set param_top [lindex [lsearch -inline -index 0 $halos [lindex [macros_of $::env(PARAM_RAM_MASTER)] 0]] 4]
set band_width [expr {double([$core dx]) / [dict size $pairs]}]
lassign [dict get $pair_boxes 0] west_end

proc flop_clocks {x y row how} {
    global core band_width pair_boxes gates core_clock apb_clock west_end param_top group_height
    set pair [expr {max(0, min(int(($x - [$core xMin]) / $band_width), [dict size $pair_boxes] - 1))}]
    if {$y - $group_height / 2 >= [lindex [dict get $pair_boxes $pair] 3]} {
        return [list $core_clock $core_clock core_clk]
    }
    if {$x < $west_end && $how eq "macro"} {
        if {$y < $param_top} {
            return [list $apb_clock $core_clock "apb_clk core_clk"]
        }
        return [list $core_clock $core_clock core_clk]
    }
    set lane [expr {2 * $pair + $row % 2}]
    return [list [dict get $gates $lane accumulate] [dict get $gates $lane requantize] "lane $lane"]
}

# Groups
# Each group takes whole rows from the one nearest its point, and moves along them by sites until it
# clears every cell already placed there, such as the taps.
set placed_boxes [lmap halo $halos {lrange $halo 1 4}]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc clear_of_cells {box} {
    global placed_boxes site_width
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $site_width}] $y0 [expr {$x1 + $site_width}] $y1]
    foreach placed $placed_boxes {
        if {[overlaps $grown $placed]} {
            return 0
        }
    }
    return 1
}

set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

set prefix $::env(SPARE_PREFIX)
set blockage_margin [um $::env(SPARE_BLOCKAGE_MARGIN)]
set group_area 0
dict for {kind master} $masters {
    incr group_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "Spare group: %d cells, %.3f um2, box %.3f x %.3f um" [dict size $kinds] \
    [expr {double($group_area) / $dbu / $dbu}] [expr {double($group_width) / $dbu}] [expr {double($group_height) / $dbu}]]
puts [format "%-6s %9s %9s  %-6s %s" group x y moved clocks]

dict for {name point} [lsort -stride 2 -index 0 $points] {
    lassign $point x y how point_row
    set bottom [expr {[$core yMin] + round(($y - $group_height / 2 - [$core yMin]) / double($row_height)) * $row_height}]
    set left [expr {[$core xMin] + round(($x - $group_width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set found 0
    for {set step 0} {abs($step) <= 30} {set step [expr {$step > 0 ? -$step : 1 - $step}]} {
        set candidate [expr {$left + $step * $site_width * 2}]
        set box [list $candidate $bottom [expr {$candidate + $group_width}] [expr {$bottom + $group_height}]]
        if {[clear_of_cells $box]} {
            set left $candidate
            set found 1
            break
        }
    }
    if {!$found} {
        error "spare group $name finds no free rows near its point"
    }
    lappend placed_boxes [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]]

    set tie_net [odb::dbNet_create $block ${prefix}_g${name}_tielo]
    lassign [flop_clocks [expr {$left + $group_width / 2}] [expr {$bottom + $group_height / 2}] $point_row $how] \
        clock0 clock1 clock_kind
    set row_y $bottom
    foreach row $group_rows {
        set orient [dict get $row_orients $row_y]
        set cell_x $left
        foreach kind $row {
            set master [dict get $masters $kind]
            set inst [odb::dbInst_create $block $master ${prefix}_g${name}_$kind]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [expr {[$master getWidth] + $site_width}]
            if {$kind eq $::env(SPARE_TIE)} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        $term connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            } elseif {$kind in $::env(SPARE_FLOPS)} {
                [$inst findITerm CLK] connect [expr {$kind eq [lindex $::env(SPARE_FLOPS) 0] ? $clock0 : $clock1}]
                [$inst findITerm SE] connect $scan_enable
            } else {
                foreach term [$inst getITerms] {
                    if {[$term isInputSignal]} {
                        $term connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
        }
        incr row_y $row_height
    }
    $tie_net setDoNotTouch 1

    set blockage [odb::dbBlockage_create $block \
        [expr {max($left - $blockage_margin, [$core xMin])}] [expr {max($bottom - $blockage_margin, [$core yMin])}] \
        [expr {min($left + $group_width + $blockage_margin, [$core xMax])}] \
        [expr {min($bottom + $group_height + $blockage_margin, [$core yMax])}]]
    $blockage setMaxDensity $::env(SPARE_BLOCKAGE_DENSITY)

    puts [format "%-6s %9.3f %9.3f  %-6s %s" g$name [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
        $how $clock_kind]
}

# The spare flops' scan and data inputs stay open until the chains are stitched.
global_connect

write_db $out.odb
write_def $out.def
