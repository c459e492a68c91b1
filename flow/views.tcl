# Hand-off views: the abstract, or the timing model and parasitics of one corner. Each corner needs a
# session of its own, or its model takes the other corner's delays.

source flow/checks.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_TOP)

# Removes the obstructions of one layer from a LEF abstract.
proc drop_obstructions {file layer} {
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set obstructions 0
    set dropping 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            OBS {
                set obstructions 1
            }
            LAYER {
                set dropping [expr {$obstructions && [lindex $words 1] eq $layer}]
            }
            END {
                set obstructions 0
                set dropping 0
            }
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    set output [open $file w]
    puts -nonewline $output [join $kept "\n"]
    close $output
}

# Scales the clock-to-output delays of a timing model by the late and the early derate.
# The model writer leaves the derates out of these arcs, although its setup and hold arcs carry them.
# Each output has a late arc and an early one, and the early one stands in a group with an sdf_cond.
proc derate_output_arcs {file late early} {
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    set arc ""
    set table ""
    set in_values 0
    set scaled 0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set arc ""
            set scale $late
        }
        if {[regexp {^\s*sdf_cond\s*:} $line]} {
            set scale $early
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc
        regexp {^\s*(\w+)\s*\(\w*\)\s*\{} $line -> table
        if {[regexp {values\s*\(} $line]} {
            set in_values 1
        }
        if {$in_values && $arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set parts [split $line "\""]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                set numbers [lmap value [split [lindex $parts $index] ","] {format %.2f [expr {$value * $scale}]}]
                lset parts $index [join $numbers ","]
            }
            set line [join $parts "\""]
            incr scaled
        }
        if {[regexp {\);} $line]} {
            set in_values 0
        }
        lappend kept $line
    }
    set output [open $file w]
    puts -nonewline $output [join $kept "\n"]
    close $output
    if {!$scaled} {
        error "no clock-to-output table found in $file"
    }
}

if {$corner eq "abstract"} {
    read_db $::env(FLOW_INPUT)
    write_abstract_lef -bloat_occupied_layers $views/$name.lef

    # The supply pins are straps on the top layer, which carries nothing else. An obstruction over
    # the whole block on that layer would cover the pins that the chip's grid must reach.
    set supply_pin [lindex [[[ord::get_db_block] findBTerm VDD] getBPins] 0]
    set supply_layer [[lindex [$supply_pin getBoxes] 0] getTechLayer]
    drop_obstructions $views/$name.lef [$supply_layer getName]
} else {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(FLOW_INPUT)

    # Constraints without the input driving cell
    # A model written with the driving cell in place counts that cell into every input arc, and the
    # block's user adds a driver of its own. The run-time copy leaves those lines out.
    set constraints $views/constraints_$corner
    file mkdir $constraints
    set derates [dict create]
    foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
        set file [open $sdc]
        set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
        close $file
        foreach line $lines {
            if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$} $line -> kind value]} {
                dict set derates $kind $value
            }
        }
        set file [open $constraints/[file tail $sdc] w]
        puts $file [join $lines "\n"]
        close $file
    }
    set ::clock_tree_built 1
    read_constraints $constraints/[file tail $::env(SDC_FILE)] $views/${name}_$corner.sdc.log

    # Parasitics
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${name}_$corner.spef
    read_spef $views/${name}_$corner.spef

    write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
    if {[dict size $derates] != 2} {
        error "the constraints set no early and late cell derate for the whole design"
    }
    derate_output_arcs $views/${name}_$corner.lib [dict get $derates late] [dict get $derates early]
}
