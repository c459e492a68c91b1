# Hand-off views: the abstract, or the timing model and parasitics of one corner. Each corner needs a
# session of its own, or its model takes the other corner's delays.

source flow/checks.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_TOP)

if {$corner eq "abstract"} {
    read_db $::env(FLOW_INPUT)
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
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
    foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
        set file [open $sdc]
        set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
        close $file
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
}
