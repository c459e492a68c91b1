# Floorplan: outline, rows, macros and pins

source flow/load.tcl

# Outline
# The die and core are fixed since the RTL freeze. The plan gives how they were sized.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set dbu [$block getDefUnits]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Parameter macro
# It takes the south-west corner, mirrored so that its pins face east into band 0.
set param_ram [lindex [macros_of $::env(PARAM_RAM_MASTER)] 0]
set param_width [expr {[[$param_ram getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$param_ram getName] -location [list $core_left $core_bottom] -orientation MY

# Accumulator macros
# The strip is cut into one band per lane pair. Each band's two banks stand back to back on the south
# edge near the band's middle, bank 0 with its pins to the west and bank 1 mirrored to face east.
# In band 0 the pair moves east of the parameter macro, to leave a channel for the macro's pins.
set pairs [expr {$::env(LANES) / 2}]
set band_width [expr {$core_width / $pairs}]
set param_channel_edge [expr {$core_left + $param_width + $::env(PARAM_RAM_CHANNEL)}]

# Pin access
# The accumulator macros' M4 pins are 24 nm long, and the macros' own supply rails start 24 nm further
# in. A via dropped onto a pin from a track above spreads its M4 enclosure into that gap, and the router
# then leaves spacing faults that it cannot clear. So no track of the access layer may cross a pin.
# Bank 0 moves east until the first track beyond its pins' inner edge clears them by a small margin, and
# bank 1 abuts it, which leaves its pins between two tracks as well.
set access_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::env(MACRO_PIN_ACCESS_LAYER)]]
set track_xs [$access_grid getGridX]
set track_origin [lindex $track_xs 0]
set track_pitch [expr {[lindex $track_xs 1] - $track_origin}]
set pin_clearance [expr {round($::env(MACRO_PIN_CLEARANCE) * $dbu)}]

set pair_left [dict create]
foreach inst [macros_of $::env(ACC_RAM_MASTER)] {
    if {![regexp $::env(ACC_RAM_REGEXP) [string map {\\ {}} [$inst getName]] -> pair bank]} {
        error "cannot tell the lane pair and bank of [$inst getName]"
    }
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set middle [expr {$core_left + ($pair + 0.5) * $band_width}]
    if {$pair == 0} {
        set middle [expr {max($middle, $param_channel_edge + $width)}]
    }
    if {![dict exists $pair_left $pair]} {
        set left [expr {round(($middle - $width) * $dbu)}]
        set inner [expr {$left + [lindex [macro_pin_edge $master] 1] + $pin_clearance}]
        set left [expr {$left + ($track_origin - $inner) % $track_pitch}]
        dict set pair_left $pair $left
    }
    set left [dict get $pair_left $pair]
    if {$bank == 0} {
        set x [expr {double($left) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    } else {
        set x [expr {double($left + [$master getWidth]) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY -exact
    }
}

foreach inst [macros_of $::env(ACC_RAM_MASTER)] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set box [$term getBBox]
        set track [expr {[$box xMin] + ($track_origin - [$box xMin]) % $track_pitch}]
        if {$track <= [$box xMax]} {
            error "a $::env(MACRO_PIN_ACCESS_LAYER) track crosses pin [$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
check_macros

# North pins
# Lane l's data pins spread evenly over the l-th of eight equal parts of the edge, in the order of
# the pin order file. The drain control pins are packed at the middle, and lanes 3 and 4 give up the
# stretch that these take.
set die_width [expr {$die_right - $die_left}]
set north_pins {}
set order_file [open $::env(NORTH_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend north_pins $line
    }
}
close $order_file

set control_pins {}
set lane_pins [dict create]
foreach pin $north_pins {
    if {[regexp {^drain_data\[(\d+)\]$} $pin -> bit]} {
        dict lappend lane_pins [expr {$bit / 32}] $pin
    } else {
        lappend control_pins $pin
    }
}

set pitch $::env(NORTH_CONTROL_PITCH)
set control_left [expr {$die_width / 2.0 - [llength $control_pins] * $pitch / 2.0}]
set control_right [expr {$die_width / 2.0 + [llength $control_pins] * $pitch / 2.0}]
set index 0
foreach pin $control_pins {
    place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -force_to_die_boundary \
        -location [list [expr {$control_left + ($index + 0.5) * $pitch}] $die_top]
    incr index
}

set part_width [expr {$die_width / $::env(LANES)}]
dict for {lane pins} $lane_pins {
    set left [expr {$lane * $part_width}]
    set right [expr {$left + $part_width}]
    if {$left < $control_left && $right > $control_left} {
        set right [expr {$control_left - $pitch}]
    }
    if {$left < $control_right && $right > $control_right} {
        set left [expr {$control_right + $pitch}]
    }
    set lane_pitch [expr {($right - $left) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -force_to_die_boundary \
            -location [list [expr {$left + ($index + 0.5) * $lane_pitch}] $die_top]
        incr index
    }
}

# South pins
# The writeback port sits at the middle of the south edge, where the gather from the four bands meets.
set south_pins [concat [lsort -dictionary [lmap port [get_ports wb_data*] {get_full_name $port}]] wb_valid wb_ready]
set pitch $::env(SOUTH_PIN_PITCH)
set south_left [expr {$die_width / 2.0 - [llength $south_pins] * $pitch / 2.0}]
set index 0
foreach pin $south_pins {
    place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -force_to_die_boundary \
        -location [list [expr {$south_left + ($index + 0.5) * $pitch}] 0]
    incr index
}

# West pins
# APB, clocks, resets and scan take the west edge. Beside the parameter macro their wires leave on
# the layers above it.
set west_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend west_pins [$port getName]
    }
}
if {![info exists ::env(PIN_PLACEMENT_DEF)]} {
    set_io_pin_constraint -pin_names $west_pins -region left:*
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
} else {
    # A later grade of the block takes its west pins from release 1.0's floorplan, because the pin
    # placer follows the netlist and the chip's floorplan keeps release 1.0's pins.
    set file [open $::env(PIN_PLACEMENT_DEF)]
    set text [read $file]
    close $file
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
    if {$def_units != [$block getDefUnits]} {
        error "$::env(PIN_PLACEMENT_DEF) has $def_units units a micron, the design [$block getDefUnits]"
    }
    set pin_pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set pins [regexp -all -inline -- $pin_pattern $text]

    # A lower die spreads the pins over its shorter edge in the same order: each pin's height is scaled
    # to the new edge and set on the nearest track of its layer that lies above the pin before it, and
    # two tracks above the one before it on the same layer.
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> - def_bottom - def_top]} {
        error "$::env(PIN_PLACEMENT_DEF) has no DIEAREA"
    }
    set die_box [$block getDieArea]
    if {$def_top - $def_bottom != [$die_box dy]} {
        set scale [expr {double([$die_box dy]) / ($def_top - $def_bottom)}]
        set west {}
        foreach {entry name layer left bottom right top x y} $pins {
            if {$name in $west_pins} {
                lappend west [list $name $layer $left $bottom $right $top $x $y]
            }
        }
        set last_y -1
        set last_on_layer [dict create]
        set moved {}
        foreach pin [lsort -integer -index 7 $west] {
            lassign $pin name layer left bottom right top x y
            set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
            set ys [$grid getGridY]
            set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
            set lowest [expr {$last_y + 1}]
            if {[dict exists $last_on_layer $layer]} {
                set lowest [expr {max($lowest, [dict get $last_on_layer $layer] + 2 * $pitch)}]
            }
            set target [expr {round(($y - $def_bottom) * $scale) + [$die_box yMin]}]
            set index [expr {max(round(double($target - [lindex $ys 0]) / $pitch), \
                int(ceil(double($lowest - [lindex $ys 0]) / $pitch)))}]
            set new_y [expr {[lindex $ys 0] + $index * $pitch}]
            if {$new_y + $top > [$die_box yMax]} {
                error "west pin $name does not fit below the die's north edge"
            }
            set last_y $new_y
            dict set last_on_layer $layer $new_y
            lappend moved - $name $layer $left $bottom $right $top $x $new_y
        }
        set pins $moved
        puts [format "West pins: spread over %.3f um of the edge instead of %.3f um" \
            [expr {[$die_box dy] / double($dbu)}] [expr {($def_top - $def_bottom) / double($dbu)}]]
    }

    set copied 0
    foreach {entry name layer left bottom right top x y} $pins {
        if {$name ni $west_pins} continue
        set pin [odb::dbBPin_create [$block findBTerm $name]]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
            [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength $west_pins]} {
        error "$::env(PIN_PLACEMENT_DEF) places $copied of the [llength $west_pins] west pins"
    }
    puts "West pins: $copied placed as in $::env(PIN_PLACEMENT_DEF)"
}

check_pins_placed

write_db $out.odb
write_def $out.def
