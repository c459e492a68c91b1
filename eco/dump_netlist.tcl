# Connectivity of a netlist or a database, as tab-separated lines for the patch derivation

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

set input $::env(DUMP_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef -tech $::env(TECH_LEF)
    read_lef -library $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef -library $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_TOP)
}

set block [ord::get_db_block]
set dump [open $::env(DUMP_FILE) w]

# inst NAME MASTER STATUS X Y, then one pin line for each connected signal pin
foreach inst [$block getInsts] {
    set name [$inst getName]
    set location [$inst getLocation]
    puts $dump [join [list inst $name [[$inst getMaster] getName] [$inst getPlacementStatus] {*}$location] \t]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $dump [join [list pin $name [[$term getMTerm] getName] [$net getName]] \t]
    }
}

foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $dump [join [list port [$port getName] [$port getIoType] [$net getName]] \t]
}

close $dump
