# Setup slack of each lane's accumulate loop, as its own path group, at the slow corner

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Clocks are propagated once a tree drives the registers, and ideal before that. The constraints must
# know which, because the port budgets count from the mean clock arrival after the tree.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set tree_built 1
foreach term [$clock_net getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$term getInst] getMaster] getName]]} {
        set tree_built 0
    }
}
set clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Loop groups
# The timer here matches no escaped bracket in a cell pattern, so the flow's pattern is matched in Tcl.
set all_registers [all_registers -cells]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set pattern [format $::env(LOOP_LANE_REGISTERS) $lane]
    set registers [lmap cell $all_registers {
        if {![string match $pattern [get_full_name $cell]]} continue
        set cell
    }]
    if {![llength $registers]} {
        error "no loop registers of lane $lane match LOOP_LANE_REGISTERS"
    }
    set loop_registers($lane) [llength $registers]
    group_path -name loop_lane$lane -to $registers
}

puts "Clocks: [expr {$tree_built ? {propagated} : {ideal}}], parasitics $parasitics"
puts [format "%-11s %10s %12s  %s" group registers "slack (ps)" "worst endpoint"]
set missed 0
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set path [lindex [find_timing_paths -path_group loop_lane$lane -group_path_count 1] 0]
    if {$path eq ""} {
        error "path group loop_lane$lane holds no timed path"
    }
    set slack [get_property $path slack]
    puts [format "%-11s %10d %12.1f  %s" loop_lane$lane $loop_registers($lane) $slack \
        [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        incr missed
    }
}
if {$missed} {
    puts "FAIL: $missed of $::env(LANES) loop groups miss setup at the slow corner"
    exit 1
}
puts "PASS: every loop group meets setup at the slow corner"
