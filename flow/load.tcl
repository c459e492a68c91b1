# Libraries, design and constraints for one flow stage

source flow/checks.tcl

set out $::env(FLOW_DIR)/$::env(FLOW_STAGE)

# Stages from the clock tree on time both modes at the slow and the fast corner. They set
# all_scenes before sourcing this file.
set all_scenes [expr {[info exists all_scenes] && $all_scenes}]
set corner_libs [dict create slow [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if {$all_scenes} {
    dict set corner_libs fast [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
set read_libs {}
foreach lib [concat {*}[dict values $corner_libs]] {
    if {$lib in $read_libs} continue
    read_liberty $lib
    lappend read_libs $lib
}

if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef -tech $::env(TECH_LEF)
    read_lef -library $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef -library $lef
    }
    read_verilog $::env(FLOW_INPUT)
    link_design $::env(DESIGN_TOP)
}

# Modes and scenes
# The macros have a typical view only, which serves at both corners.
# The scenes come first, because the port budgets of a built tree are taken at each of them.
if {$all_scenes} {
    foreach mode {func shift} {
        set_mode $mode
        dict for {corner libs} $corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
    }
    read_constraints $::env(SDC_FILE) $out.sdc.log func
    read_constraints $::env(SHIFT_SDC_FILE) $out.shift.sdc.log shift
    set_mode func
} else {
    read_constraints $::env(SDC_FILE) $out.sdc.log
}

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the power mesh, but the grid analysis needs their resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# Fanout limit of the repairs, where the settings give one
if {[info exists ::env(REPAIR_MAX_FANOUT)]} {
    set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}

set block [ord::get_db_block]

# Layer and inner edge of a macro's signal pins, in the macro's own coordinates, for a macro whose
# pins all stand on its west edge
proc macro_pin_edge {master} {
    set edge 0
    set layer ""
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set edge [expr {max($edge, [$box xMax])}]
                set layer [[$box getTechLayer] getName]
            }
        }
    }
    return [list $layer $edge]
}

# Hold repair
# The kit's hold delay cells are free for this step alone, and the other fractional drives stay barred.
# Where the settings ask, the input port buffers stay buffers and the repair adds its delay cells
# behind them. The timing model written from the block read up to 15.7 ps of extra hold at an input
# whose port buffer had become a delay cell, beyond the views check's bound.
proc repair_hold {margin} {
    set port_buffers {}
    if {[info exists ::env(HOLD_KEEP_PORT_BUFFERS)] && $::env(HOLD_KEEP_PORT_BUFFERS)} {
        foreach port [[ord::get_db_block] getBTerms] {
            if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
            foreach term [[$port getNet] getITerms] {
                if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
                    lappend port_buffers [get_cells [[$term getInst] getName]]
                }
            }
        }
        set_dont_touch $port_buffers
    }

    # Where HOLD_KEEP_PORT_NETS is 1, the nets from the input ports to their buffers stay as they are
    # too. A delay cell ahead of a port buffer would take the buffer off the port net, and the
    # threshold voltage swap would then no longer know it for a port buffer.
    set port_nets {}
    if {[info exists ::env(HOLD_KEEP_PORT_NETS)] && $::env(HOLD_KEEP_PORT_NETS)} {
        foreach port [[ord::get_db_block] getBTerms] {
            if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
            lappend port_nets [get_nets [[$port getNet] getName]]
        }
        set_dont_touch $port_nets
    }
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $margin
    set_dont_use $::env(HOLD_DELAY_CELLS)
    if {[llength $port_buffers]} {
        unset_dont_touch $port_buffers
    }
    if {[llength $port_nets]} {
        unset_dont_touch $port_nets
    }
}

# Final database, netlist without fill and constraints of both modes, under the name final
proc write_final_layout {final} {
    write_db $final.odb
    write_def $final.def
    write_verilog -remove_cells $::env(FILL_CELLS) $final.v
    write_sdc -mode func $final.func.sdc
    write_sdc -mode shift $final.shift.sdc
}

# The equivalence check compares the layout with the RTL, whose scan outputs are tied low, so it gets a
# copy of the netlist without them. The ports go from the design, so this comes last in a stage.
proc write_equivalence_netlist {file} {
    suppress_message STA 3470
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            odb::dbBTerm_destroy $port
        }
    }
    write_verilog $file
}
