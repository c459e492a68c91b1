# Floorplan and scan check on a placed DEF, against the specification's targets and the flow's settings

# A grade with its own outline sets its targets in the environment.
proc target {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $default
    }
    if {![string is double -strict $::env($name)]} {
        error "$name is '$::env($name)', not a number"
    }
    return $::env($name)
}
set target_utilization [target CHECK_UTILIZATION 53.0]
set target_aspect [target CHECK_ASPECT 5.0]
set top_signal_layer M7
set supply_pin_layer M9
set core_chains 8
set apb_chains 1

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
proc um {value} {
    expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
# The die and core must be the ones frozen at the RTL freeze, to the database unit.
foreach {name box setting} [list die $die DIE_AREA core $core CORE_AREA] {
    set placed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set frozen_box [lmap value $::env($setting) {expr {round($value * $dbu)}}]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $frozen_box} {
        fail "$name is ($placed) um, not the frozen ($::env($setting))"
    }
}
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) > 0.05 * $target_aspect} {
    fail [format "outline is %.1f x %.1f um, %.2f:1 instead of %g:1" $die_width $die_height $aspect $target_aspect]
}

# Utilization at the floorplan
# The floorplan DEF lists the synthesized cells and the macros, which are taken at their LEF size.
set file [open $::env(CHECK_FLOORPLAN_DEF)]
set text [read $file]
close $file
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
    error "no COMPONENTS section in $::env(CHECK_FLOORPLAN_DEF)"
}
set area 0.0
set counted 0
foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "floorplan DEF names unknown cell $master"
    }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr counted
}
if {!$counted} {
    error "floorplan DEF has no components"
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "Utilization at the floorplan: %.2f%% of %d cells and macros" $utilization $counted]
if {abs($utilization - $target_utilization) > 1.0} {
    fail [format "utilization at the floorplan is %.2f%%, not within a point of %g%%" $utilization $target_utilization]
}

# Macros
# The parameter macro sits in the south-west corner facing east. Each lane pair's banks stand back to
# back on the south edge inside the pair's band, bank 0 facing west and bank 1 facing east.
set tolerance [expr {round(0.05 * $dbu)}]
set pairs [expr {$::env(LANES) / 2}]
set band_width [expr {[$core dx] / double($pairs)}]
set macros {}
set banks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is not fixed"
    }
    if {abs([$box yMin] - [$core yMin]) > $tolerance} {
        fail "macro $name is not flush with the south edge of the core"
    }
    if {$master eq $::env(PARAM_RAM_MASTER)} {
        if {$orient ne "MY"} {
            fail "parameter macro $name is $orient, not MY with its pins facing east"
        }
        if {abs([$box xMin] - [$core xMin]) > $tolerance} {
            fail "parameter macro $name is not in the south-west corner"
        }
        set param_box $box
    } elseif {$master eq $::env(ACC_RAM_MASTER)} {
        if {![regexp $::env(ACC_RAM_REGEXP) $name -> pair bank]} {
            fail "accumulator macro $name has no lane pair and bank in its name"
            continue
        }
        set expected [expr {$bank ? "MY" : "R0"}]
        if {$orient ne $expected} {
            fail "bank $bank of lane pair $pair is $orient, not $expected"
        }
        set band_left [expr {[$core xMin] + $pair * $band_width}]
        if {[$box xMin] < $band_left - $tolerance || [$box xMax] > $band_left + $band_width + $tolerance} {
            fail "bank $bank of lane pair $pair lies outside the pair's band"
        }
        dict set banks $pair $bank $box
    } else {
        fail "unexpected macro $name of $master"
    }
}
for {set pair 0} {$pair < $pairs} {incr pair} {
    if {![dict exists $banks $pair 0] || ![dict exists $banks $pair 1]} {
        fail "lane pair $pair lacks a bank"
        continue
    }
    if {abs([[dict get $banks $pair 0] xMax] - [[dict get $banks $pair 1] xMin]) > $tolerance} {
        fail "the banks of lane pair $pair do not stand back to back"
    }
}

# Channel east of the parameter macro
# Pair 0 stands at least PARAM_RAM_CHANNEL east of the macro, which leaves room for the macro's pin
# logic, and its halo stays inside band 0.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set channel [expr {round($::env(PARAM_RAM_CHANNEL) * $dbu)}]
if {![info exists param_box]} {
    fail "the design has no parameter macro $::env(PARAM_RAM_MASTER) to measure the channel from"
} elseif {[dict exists $banks 0 0] && [dict exists $banks 0 1]} {
    set pair_boxes [dict values [dict get $banks 0]]
    set pair_left [tcl::mathfunc::min {*}[lmap box $pair_boxes {$box xMin}]]
    set pair_right [tcl::mathfunc::max {*}[lmap box $pair_boxes {$box xMax}]]
    set gap [expr {$pair_left - [$param_box xMax]}]
    puts [format "Channel east of the parameter macro: %.3f um" [um $gap]]
    if {$gap < $channel} {
        fail [format "the channel east of the parameter macro is %.3f um wide, less than PARAM_RAM_CHANNEL (%g um)" \
            [um $gap] $::env(PARAM_RAM_CHANNEL)]
    }
    if {$pair_right + $halo_x > [$core xMin] + $band_width} {
        fail [format "lane pair 0 and its halo reach %.3f um, beyond band 0 at %.3f um" \
            [um [expr {$pair_right + $halo_x}]] [um [expr {[$core xMin] + $band_width}]]]
    }
}

# Keep-outs
# No row may reach into the halo around a macro. Once the cells are legalized, no cell may either;
# before that the cut rows hold them out.
set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
proc in_keepout {box keepouts} {
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return $name
        }
    }
    return ""
}

set row_origins [dict create]
foreach row [$block getRows] {
    set macro [in_keepout [$row getBBox] $keepouts]
    if {$macro ne ""} {
        fail "row [$row getName] reaches into the halo of macro $macro"
    }
    lassign [$row getOrigin] x y
    dict set row_origins $y $x
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} {
        set legal 0
        break
    }
}
if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set macro [in_keepout [$inst getBBox] $keepouts]
        if {$macro ne ""} {
            if {!$intruders} {
                fail "cell [$inst getName] lies in the halo of macro $macro"
            }
            incr intruders
        }
    }
    if {$intruders > 1} {
        fail "$intruders cells lie in macro halos"
    }
} else {
    puts "Note: the cells are not legalized yet, so only the rows are held to the macro halos"
}

# Pins
# Drain pins are on the north edge in the order of the pin order file, lane l's data pins within the
# l-th eighth of the edge and the control pins in its middle eighth. Writeback pins are on the south
# edge within a quarter of the edge around its middle. All others are on the west edge.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set north {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set pin [lindex [$port getBPins] 0]
    if {$pin eq ""} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$port getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
            fail "supply pin $name is on [$layer getName], not $supply_pin_layer"
        }
        continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name is on [$layer getName], above $top_signal_layer"
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side east
    }
    if {[string match drain_* $name]} {
        set expected north
    } elseif {[string match wb_* $name]} {
        set expected south
    } else {
        set expected west
    }
    if {$side ne $expected} {
        fail "pin $name is on the $side edge, not the $expected edge"
        continue
    }
    if {$side eq "north"} {
        lappend north [list $name $x]
        if {[regexp {^drain_data\[(\d+)\]$} $name -> bit]} {
            set lane [expr {$bit / 32}]
            if {$x < $lane * $die_width / $::env(LANES) || $x > ($lane + 1) * $die_width / $::env(LANES)} {
                fail [format "pin %s at %.2f um is outside the part of lane %d" $name $x $lane]
            }
        } elseif {abs($x - $die_width / 2) > $die_width / 16} {
            fail [format "control pin %s at %.2f um is not in the middle of the north edge" $name $x]
        }
    } elseif {$side eq "south" && abs($x - $die_width / 2) > $die_width / 8} {
        fail [format "writeback pin %s at %.2f um is not near the middle of the south edge" $name $x]
    }
}

set file [open $::env(NORTH_PIN_ORDER)]
set order {}
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend order $line
    }
}
close $file
set placed [lmap item [lsort -real -index 1 $north] {lindex $item 0}]
if {$placed ne $order} {
    set index 0
    while {[lindex $placed $index] eq [lindex $order $index]} {
        incr index
    }
    fail "north pins differ from the pin order file from position $index on ([lindex $placed $index] against [lindex $order $index])"
}

# Pins against a reference layout
# A grade with another outline keeps the reference's north and south pins to the database unit (x of
# the pin centre, layer and width), and its west and east pins on the same edges in the same order.
# Coordinates are compared doubled, so that a centre half a unit off the grid stays exact.
proc edge_of {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die left bottom right top
    if {$y1 == $top} {
        return north
    } elseif {$y0 == $bottom} {
        return south
    } elseif {$x0 == $left} {
        return west
    } elseif {$x1 == $right} {
        return east
    }
    return inside
}

proc microns {doubled} {
    regsub {(\.\d{3})0$} [format %.4f [expr {$doubled / 2.0 / $::dbu}]] {\1}
}

if {[info exists ::env(CHECK_PIN_REFERENCE_DEF)] && $::env(CHECK_PIN_REFERENCE_DEF) ne ""} {
    set reference_def $::env(CHECK_PIN_REFERENCE_DEF)
    if {[catch {open $reference_def} file]} {
        error "can't read the pin reference: $file"
    }
    set text [read $file]
    close $file
    if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> reference_dbu] || $reference_dbu != $dbu} {
        error "$reference_def does not have the layout's $dbu units a micron"
    }
    if {![regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> left bottom right top]} {
        error "$reference_def has no rectangular DIEAREA"
    }
    set reference_die [list $left $bottom $right $top]
    set end [string first "\nEND PINS" $text]
    if {![regexp -line -indices {^PINS (\d+) ;} $text header count] || $end < [lindex $header 1]} {
        error "$reference_def has no PINS section"
    }
    set declared [string range $text {*}$count]
    set statements [lrange [split [string range $text [lindex $header 1] $end] ";"] 1 end-1]
    unset text
    if {[llength $statements] != $declared} {
        fail "the reference $reference_def declares $declared pins and lists [llength $statements]"
    }

    # Reference pins as {edge layer box}, the box in absolute units
    set reference_pins [dict create]
    set unread [dict create]
    set shape_pattern {\+ LAYER (\S+) (?:\+ \S+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
    foreach statement $statements {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {![regexp {^- (\S+) } $statement -> name]} {
            fail "can't read the reference pin statement '[string range $statement 0 60]'"
            continue
        }
        if {[regexp {\+ USE (POWER|GROUND)\M} $statement]} continue
        set shapes [regexp -all -inline $shape_pattern $statement]
        set places [regexp -all -inline {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement]
        if {[regexp -all {\+ PORT\M} $statement] > 1 || [regexp {\+ (POLYGON|VIA)\M} $statement] ||
                [llength $shapes] != 6 || [llength $places] != 4} {
            fail "reference pin $name is not one placed shape, which this check reads"
            dict set unread $name 1
            continue
        }
        lassign $shapes - layer x0 y0 x1 y1
        lassign $places - x y orient
        switch -- $orient {
            N {set box [list $x0 $y0 $x1 $y1]}
            S {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
            W {set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
            E {set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
            default {
                fail "reference pin $name has orientation $orient, which this check does not read"
                dict set unread $name 1
                continue
            }
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        set edge [edge_of $box $reference_die]
        if {$edge eq "inside"} {
            fail "reference pin $name lies on no edge of its die"
            dict set unread $name 1
            continue
        }
        dict set reference_pins $name [list $edge $layer $box]
    }

    # Layout pins, in the same form
    set layout_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set layout_pins [dict create]
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set pin [lindex [$port getBPins] 0]
        if {$pin eq ""} continue
        set shape [lindex [$pin getBoxes] 0]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        dict set layout_pins [$port getName] [list [edge_of $box $layout_die] [[$shape getTechLayer] getName] $box]
    }

    foreach name [lsort -dictionary [dict keys $layout_pins]] {
        if {![dict exists $reference_pins $name] && ![dict exists $unread $name]} {
            fail "pin $name is not a pin of the reference"
        }
    }
    set edges [dict create]
    foreach name [lsort -dictionary [dict keys $reference_pins]] {
        lassign [dict get $reference_pins $name] edge layer box
        if {![dict exists $layout_pins $name]} {
            fail "$edge pin $name of the reference is not a pin of the layout"
            continue
        }
        lassign [dict get $layout_pins $name] layout_edge layout_layer layout_box
        if {$layout_edge eq "inside"} {
            fail "pin $name lies on no edge, not on the reference's $edge edge"
            continue
        } elseif {$layout_edge ne $edge} {
            fail "pin $name is on the $layout_edge edge, not on the reference's $edge edge"
            continue
        }
        lassign $box x0 y0 x1 y1
        lassign $layout_box layout_x0 layout_y0 layout_x1 layout_y1
        if {$edge in {north south}} {
            set along [expr {$x0 + $x1}]
            set layout_along [expr {$layout_x0 + $layout_x1}]
            if {$layout_layer ne $layer} {
                fail "$edge pin $name is on $layout_layer, not on the reference's $layer"
            }
            if {$layout_along != $along} {
                fail "$edge pin $name is at x [microns $layout_along] um, not at the reference's [microns $along] um"
            }
            if {$layout_x1 - $layout_x0 != $x1 - $x0} {
                fail "$edge pin $name is [microns [expr {2 * ($layout_x1 - $layout_x0)}]] um wide, not the reference's\
                    [microns [expr {2 * ($x1 - $x0)}]] um"
            }
        } else {
            set along [expr {$y0 + $y1}]
            set layout_along [expr {$layout_y0 + $layout_y1}]
        }
        dict lappend edges $edge [list $name $along $layout_along]
    }

    # Order along each edge
    foreach edge {north south west east} {
        if {![dict exists $edges $edge]} continue
        set pins [dict get $edges $edge]
        set expected [lmap item [lsort -integer -index 1 [lsort -dictionary -index 0 $pins]] {lindex $item 0}]
        set placed [lmap item [lsort -integer -index 2 [lsort -dictionary -index 0 $pins]] {lindex $item 0}]
        if {$placed ne $expected} {
            set index 0
            while {[lindex $placed $index] eq [lindex $expected $index]} {
                incr index
            }
            fail "$edge pins leave the reference's order at position $index ([lindex $placed $index] against\
                [lindex $expected $index])"
        }
        puts "Pins against the reference: [llength $pins] on the $edge edge"
    }
}

# Routing layers
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$max_level > $top_level} {
    fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), above $top_signal_layer"
}
set file [open $::env(CHECK_PLACED_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
    if {[regexp "(ROUTED|NEW) [$layer getName]\\M" [string range $text $start $end]]} {
        fail "signal wires use [$layer getName], above $top_signal_layer"
    }
}
unset text

# Scan chains
# Each chain is followed from its scan input through the SI pins, across buffers and inverters, to its
# scan output. Chains 0 to 7 must hold only core_clk flops and be of equal length, chain 8 only apb_clk
# flops, and no chain may end on the first stage of a synchronizer.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc input_terms {inst} {
    lmap term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set term
    }
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# The scan inputs and scan outputs that a net reaches through repeaters, as {pin object} or {port object}
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [list port $port]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI"} {
            lappend found [list pin $term]
        } elseif {[is_repeater $inst]} {
            lappend found {*}[scan_loads [[output_term $inst] getNet]]
        }
    }
    return $found
}

# The clock port that reaches a flop's clock pin through repeaters and clock gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} break
        set clock_input [$driver findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [lindex [input_terms $driver] 0]
        }
        set net [$clock_input getNet]
    }
    return ""
}

# A first stage takes its data, within a few gates, from the other clock's flops or a reset pin, and
# its output feeds, within a gate, the second stage alone.
proc is_first_stage {inst clock} {
    set foreign 0
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && !$foreign} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] {
                if {[$port getName] in {core_rst_n apb_rst_n}} {
                    set foreign 1
                }
            }
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set driver [$term getInst]
                if {[$driver findITerm SI] ne "NULL"} {
                    if {[clock_of $driver] ne $clock} {
                        set foreign 1
                    }
                    continue
                }
                foreach input [input_terms $driver] {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    if {!$foreign} {
        return 0
    }
    set readers [dict create]
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set reader [$term getInst]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI"} continue
                if {[$reader findITerm SI] ne "NULL" || [[$reader getMaster] isBlock]} {
                    dict set readers $reader 1
                } else {
                    lappend next [[output_term $reader] getNet]
                }
            }
        }
        set nets $next
    }
    expr {[dict size $readers] == 1 && ![llength $nets]}
}

set lengths {}
set chained 0
set chain_count [expr {$core_chains + $apb_chains}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_clock [expr {$chain < $core_chains ? "core_clk" : "apb_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        fail "port scan_in\[$chain\] is missing"
        continue
    }
    set loads [scan_loads [$scan_in getNet]]
    set length 0
    set last ""
    set ended 0
    set seen [dict create]
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "pin"} {
        set flop [[lindex $loads 0 1] getInst]
        if {[dict exists $seen [$flop getName]]} {
            fail "scan chain $chain loops back at [$flop getName]"
            break
        }
        dict set seen [$flop getName] 1
        set clock [clock_of $flop]
        if {$clock ne $expected_clock} {
            fail "scan chain $chain holds [$flop getName] on clock '$clock', not $expected_clock"
        }
        incr length
        set last $flop
        set loads [scan_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] == 1 && [[lindex $loads 0 1] getName] eq "scan_out\[$chain\]"} {
        set ended 1
    }
    if {!$ended || !$length} {
        fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops, then [llength $loads] loads)"
        continue
    }
    if {[is_first_stage $last $expected_clock]} {
        fail "scan chain $chain ends on synchronizer first stage [$last getName]"
    }
    puts "Scan chain $chain: $expected_clock, $length flops"
    incr chained $length
    if {$chain < $core_chains} {
        lappend lengths $length
    }
}
# An ECO links each new flop into the chain nearest it, so its chains may differ by the flops it adds.
set chain_spread [expr {[info exists ::env(CHECK_CHAIN_SPREAD)] ? $::env(CHECK_CHAIN_SPREAD) : 1}]
if {[llength $lengths] == $core_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_spread} {
    fail "core_clk scan chains differ by more than $chain_spread flops: $lengths"
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr flops
    }
}
if {$flops != $chained} {
    fail "[expr {$flops - $chained}] of $flops scan flops are on no chain"
}
set scan_inputs [llength [lsearch -all [lmap port [$block getBTerms] {$port getName}] scan_in*]]
if {$scan_inputs != $chain_count} {
    fail "the design has $scan_inputs scan inputs, not $chain_count"
}

# Verdict
if {[llength $failures]} {
    puts "Floorplan check: [llength $failures] failures"
    exit 1
}
puts "Floorplan check: pass"
