# Libraries, design and constraints for one flow stage

source flow/checks.tcl

set out $::env(FLOW_DIR)/$::env(FLOW_STAGE)

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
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

read_constraints $::env(SDC_FILE) $out.sdc.log

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the power mesh, but the grid analysis needs their resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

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
