# Utilization at the floorplan: synthesized cells and macros over the core area

# A grade with its own outline sets its target in CHECK_UTILIZATION.
set target_percent 53.0
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
    if {![string is double -strict $::env(CHECK_UTILIZATION)]} {
        error "CHECK_UTILIZATION is '$::env(CHECK_UTILIZATION)', not a number"
    }
    set target_percent $::env(CHECK_UTILIZATION)
}
set tolerance_percent 1.0

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    error "$::env(CHECK_DEF) has no core rows"
}

# Cell areas
# Macros count at their LEF size. Taps and other physical-only cells are not in the design's area.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {!$cells} {
    error "no standard cells in $::env(CHECK_DEF)"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-16s %8s %12s" item count "area (um2)"]
puts [format "%-16s %8d %12.1f" "standard cells" $cells $cell_area]
puts [format "%-16s %8d %12.1f" macros $macros $macro_area]
puts [format "%-16s %8s %12.1f" core "" $core_area]
puts [format "%-16s %8s %11.2f%%" utilization "" $utilization]
if {abs($utilization - $target_percent) > $tolerance_percent} {
    puts [format "FAIL: utilization at the floorplan is %.2f%%, not within %.0f point of %g%%" \
        $utilization $tolerance_percent $target_percent]
    exit 1
}
puts [format "PASS: utilization at the floorplan is %.2f%%, within %.0f point of %g%%" \
    $utilization $tolerance_percent $target_percent]
