# Global route demand of a routed layout, gcell by gcell and layer by layer, with the macros' places,
# for the congestion report and map (scripts/congestion_map.py)

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(FLOW_INPUT) holds no global route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set core [$block getCoreArea]

set out [open $::env(CONGESTION_DUMP) w]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu] "\t"]
puts $out [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "\t"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [join [list macro [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
puts $out [join [concat gridx $grid_x] "\t"]
puts $out [join [concat gridy $grid_y] "\t"]
set cells 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    set name [$layer getName]
    set direction [$layer getDirection]
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            puts $out [join [list gcell $name $direction $i $j \
                [expr {round([$grid getCapacity $layer $i $j])}] [expr {round([$grid getUsage $layer $i $j])}]] "\t"]
            incr cells
        }
    }
}
close $out
puts "Congestion dump: $cells gcells of [llength $grid_x] x [llength $grid_y] on M2 to M7 into $::env(CONGESTION_DUMP)"
