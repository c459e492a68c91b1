# Port timing of the hand-off views against the routed block, at one corner

set corner $::env(CHECK_CORNER)
set part $::env(CHECK_PART)
set work $::env(CHECK_DIR)
file mkdir $work

# Largest gap between block and view (ps)
# A view that reads better than the block would hide a miss at the chip, so that side is held to a
# few ps. The model writer's timer takes two inputs of one cell on one net as switching together,
# which this timer does not, so where a data bit drives two inputs (lanes 0 and 1 of the drain data)
# the model's hold arcs read some ps worse. The safe side is therefore only held to a wider bound.
set tolerance 5.0
set pessimism_bound 15.0

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_LEF CHECK_LIB} {
    if {[info exists ::env($name)] && ![file readable $::env($name)]} {
        fail "$::env($name) is missing"
    }
}

# Port groups
# Clock, direction, and the max and min budget (ps) of constraints/func.sdc. The wrapper restates them,
# because the block's SDC names its own registers.
set groups {
    drain_inputs core_clk input  330  0 {drain_data[*] drain_row[*] drain_group[*] drain_first drain_last drain_valid}
    drain_ready  core_clk output 420  0 {drain_ready}
    wb_data      core_clk output 420  0 {wb_data[*]}
    wb_valid     core_clk output 420  0 {wb_valid}
    wb_ready     core_clk input  470  0 {wb_ready}
    apb_inputs   apb_clk  input  5000 0 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_outputs  apb_clk  output 5000 0 {apb_prdata[*] apb_pready apb_pslverr}
}

# Worst setup and hold slack of each port, as {group port setup hold}. A port without a timed path gets "none".
proc port_slacks {} {
    set slacks {}
    foreach {group clock direction max_delay min_delay patterns} $::groups {
        foreach port [get_ports -quiet $patterns] {
            set row [list $group [get_full_name $port]]
            foreach side {slack_max slack_min} {
                set slack [get_property $port $side]
                lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "none"}]
            }
            lappend slacks $row
        }
    }
    return $slacks
}

set figures $work/block_$corner.txt
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

if {$part eq "block"} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)

    # The budgets count from the clock arrival at one register near the mean of the tree. The
    # parasitics are read first, so that the register is picked on the routed wires.
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    # Reference registers
    write_sdc $work/block_$corner.sdc
    set file [open $work/block_$corner.sdc]
    set sdc [read $file]
    close $file
    set output [open $figures.new w]
    foreach clock {core_clk apb_clk} {
        set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
        if {![regexp -- $pattern $sdc -> reference]} {
            fail "the constraints give $clock no reference register; is the clock tree seen as built?"
        }
        set pin [get_pins $reference]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts [format "Reference of %s: %s, clocked %.2f to %.2f ps after the edge" $clock $reference $early $late]
        puts $output [list reference $clock $early $late]
    }

    foreach row [port_slacks] {
        puts $output [list slack {*}$row]
    }
    close $output
    file rename -force $figures.new $figures
    puts "Block figures at $corner written to $figures"
    exit 0
}

# Wrapper
# A top with the ports of the abstract and the block as its only instance
if {![file readable $figures]} {
    fail "$figures is missing; the block part must run first"
}
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster drq]
if {$master eq "NULL"} {
    fail "$::env(CHECK_LEF) holds no macro drq"
}
set buses {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit ""
    }
    dict set directions $bus [string tolower [$term getIoType]]
    dict lappend buses $bus {*}$bit
}
set file [open $work/wrapper.v w]
puts $file "module drq_wrapper ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $file "  [dict get $directions $bus] $range$bus;"
}
puts $file "  drq u_drq ([join [lmap bus [dict keys $buses] {string cat .$bus ($bus)}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $::env(CHECK_LIB)
read_verilog $work/wrapper.v
link_design drq_wrapper

# Clocks
# The clocks are propagated, although the wrapper has no tree. With ideal clocks the timer takes the
# block's own tree out of its arcs (macro clock tree delay), as if its registers were clocked at the port.
# No derate is set, because the model's arcs are to carry the block's own.
# The core period follows the speed grade, as in the constraints.
set core_period [expr {[info exists ::env(CORE_CLOCK_PERIOD)] ? $::env(CORE_CLOCK_PERIOD) : 937.5}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports drain_ready]

# Budgets
# The block's reference register lies inside the model, so each budget is moved by that register's
# clock arrival in the block, early for min and late for max as the block's own timing takes it.
set file [open $figures]
set block_slacks {}
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        reference {
            lassign $line - clock early late
            set reference($clock) [list $early $late]
        }
        slack {
            lassign $line - group port setup hold
            dict set block_slacks $group $port [list $setup $hold]
        }
        "" {}
        default {
            fail "$figures: unexpected line: $line"
        }
    }
}
close $file

foreach {group clock direction max_delay min_delay patterns} $groups {
    if {![info exists reference($clock)]} {
        fail "$figures gives no reference arrival of $clock"
    }
    lassign $reference($clock) early late
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} continue
    if {$direction eq "input"} {
        set_input_delay -max [expr {$max_delay + $late}] -clock $clock $ports
        set_input_delay -min [expr {$min_delay + $early}] -clock $clock $ports
    } else {
        set_output_delay -max [expr {$max_delay - $late}] -clock $clock $ports
        set_output_delay -min [expr {$min_delay - $early}] -clock $clock $ports
    }
}

# Comparison
set view_slacks {}
foreach row [port_slacks] {
    lassign $row group port setup hold
    dict set view_slacks $group $port [list $setup $hold]
}

set output [open $work/ports_$corner.txt w]
puts $output [format "%-16s %12s %12s %12s %12s" port "block setup" "view setup" "block hold" "view hold"]
set failures {}
set notes {}
puts ""
puts "Worst port slack at the $corner corner (ps): block, view, their gap and the largest gap of one port"
puts [format "%-13s %-5s %5s %10s %10s %8s %9s  %s" group check ports block view gap "port gap" "port"]
foreach {group clock direction max_delay min_delay patterns} $groups {
    set block_ports [expr {[dict exists $block_slacks $group] ? [dict get $block_slacks $group] : {}}]
    set view_ports [expr {[dict exists $view_slacks $group] ? [dict get $view_slacks $group] : {}}]
    set ports [lsort -dictionary -unique [concat [dict keys $block_ports] [dict keys $view_ports]]]
    foreach port $ports {
        set block [expr {[dict exists $block_ports $port] ? [dict get $block_ports $port] : {none none}}]
        set view [expr {[dict exists $view_ports $port] ? [dict get $view_ports $port] : {none none}}]
        puts $output [format "%-16s %12s %12s %12s %12s" $port [lindex $block 0] [lindex $view 0] \
            [lindex $block 1] [lindex $view 1]]
    }

    foreach check {setup hold} index {0 1} {
        set block_worst ""
        set view_worst ""
        set port_gap 0.0
        set gap_port "-"
        set optimistic 0.0
        set optimistic_port "-"
        set pessimistic 0.0
        set pessimistic_port "-"
        set missing(block) {}
        set missing(view) {}
        foreach port $ports {
            set block [expr {[dict exists $block_ports $port] ? [lindex [dict get $block_ports $port] $index] : "none"}]
            set view [expr {[dict exists $view_ports $port] ? [lindex [dict get $view_ports $port] $index] : "none"}]
            if {$block eq "none"} {
                lappend missing(block) $port
            }
            if {$view eq "none"} {
                lappend missing(view) $port
            }
            if {$block eq "none" || $view eq "none"} continue
            if {$block_worst eq "" || $block < $block_worst} {
                set block_worst $block
            }
            if {$view_worst eq "" || $view < $view_worst} {
                set view_worst $view
            }
            if {abs($view - $block) > abs($port_gap)} {
                set port_gap [expr {$view - $block}]
                set gap_port $port
            }
            if {$view - $block > $optimistic} {
                set optimistic [expr {$view - $block}]
                set optimistic_port $port
            }
            if {$view - $block < $pessimistic} {
                set pessimistic [expr {$view - $block}]
                set pessimistic_port $port
            }
        }
        foreach side {block view} {
            if {[llength $missing($side)]} {
                lappend failures [format "%s %s: %d of %d ports have no path in the %s, such as %s" $group $check \
                    [llength $missing($side)] [llength $ports] $side [lindex $missing($side) 0]]
            }
        }
        if {$block_worst eq ""} {
            puts [format "%-13s %-5s %5d %10s %10s" $group $check [llength $ports] - -]
            continue
        }
        set gap [expr {$view_worst - $block_worst}]
        puts [format "%-13s %-5s %5d %10.2f %10.2f %8.2f %9.2f  %s" $group $check [llength $ports] \
            $block_worst $view_worst $gap $port_gap $gap_port]
        if {$optimistic > $tolerance || $gap > $tolerance} {
            lappend failures [format "%s %s: the view reads %+.2f ps better than the block at %s and %+.2f ps on\
                the group's worst slack, beyond %.1f ps" $group $check $optimistic $optimistic_port $gap $tolerance]
        }
        if {-$pessimistic > $pessimism_bound || -$gap > $pessimism_bound} {
            lappend failures [format "%s %s: the view reads %.2f ps worse than the block at %s and %+.2f ps on\
                the group's worst slack, beyond %.1f ps" $group $check [expr {-$pessimistic}] $pessimistic_port \
                $gap $pessimism_bound]
        } elseif {-$pessimistic > $tolerance} {
            lappend notes [format "%s %s: the view reads %.2f ps worse than the block at %s, on the safe side" \
                $group $check [expr {-$pessimistic}] $pessimistic_port]
        }
    }
}
close $output

puts ""
foreach note $notes {
    puts "NOTE: $note"
}
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS: the $corner view reads at most $tolerance ps better and $pessimism_bound ps worse than the block in every port group"
