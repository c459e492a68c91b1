# Timing and clock reports of the stages after the clock tree

# Worst and total negative slack of each scene, setup and hold, as lines of the report and the log.
proc report_scene_slack {report stage} {
    set file [open $report a]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [get_property $end slack]}]
            }
            set worst [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack \
                -group_path_count 1] 0]
            set line [format "%s %s %s wns %.1f tns %.1f failing %d" $stage $scene $check \
                [get_property $worst slack] $total [llength $ends]]
            puts $file $line
            puts $line
        }
    }
    close $file
}

# Slack of each lane's accumulate loop, in its own path group.
proc report_loop_groups {report stage} {
    set file [open $report a]
    for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
        set registers [get_cells -quiet [format $::env(LOOP_LANE_REGISTERS) $lane]]
        if {![llength $registers]} {
            error "no loop registers of lane $lane match LOOP_LANE_REGISTERS"
        }
        group_path -name loop_lane$lane -to $registers
        set path [lindex [find_timing_paths -scenes func_slow -path_group loop_lane$lane -group_path_count 1] 0]
        set line [format "%s loop_lane%d slack %.1f" $stage $lane [get_property $path slack]]
        puts $file $line
        puts $line
    }
    close $file
}

# Clock pins of the registers that take an input port or drive an output port
proc port_registers {ports} {
    set pins [dict create]
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            foreach end [get_fanout -from $port -endpoints_only] {
                # A clock gate's enable is an endpoint too, but its clock pin lies upstream of its
                # registers, so it is no port register.
                set cell [get_cells -of_objects $end]
                if {[string match ICG* [get_property $cell ref_name]]} continue
                set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
                if {[llength $clock_pin]} {
                    dict set pins [get_full_name $clock_pin] $clock_pin
                }
            }
        } else {
            foreach start [get_fanin -to $port -startpoints_only] {
                if {[get_property $start direction] ne "input"} continue
                dict set pins [get_full_name $start] $start
            }
        }
    }
    return [dict values $pins]
}

# Clock arrival at one register clock pin and scene, midway between early and late; empty where the
# register is on another clock
proc clock_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Spread of the clock arrival over the registers of a group of ports, at each corner of a mode
proc report_port_clocks {report stage name clock ports} {
    set pins [port_registers $ports]
    if {![llength $pins]} {
        error "no registers at the ports of $name"
    }
    set file [open $report a]
    foreach scene {func_slow func_fast} {
        set arrivals [lsearch -all -inline -not [lmap pin $pins {clock_arrival $pin $scene $clock}] {}]
        if {![llength $arrivals]} {
            error "no register at the ports of $name is on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [tcl::mathfunc::min {*}$arrivals]
        set late [tcl::mathfunc::max {*}$arrivals]
        set line [format "%s %s %s: %d registers on %s, insertion mean %.1f min %.1f max %.1f, skew %.1f, farthest from mean %.1f" \
            $stage $scene $name [llength $arrivals] $clock $mean $early $late [expr {$late - $early}] \
            [expr {max($late - $mean, $mean - $early)}]]
        puts $file $line
        puts $line
    }
    close $file
}

# Hold buffers by the paths that they delay
# Each hold buffer is counted by the pins that it reaches through further hold buffers: scan inputs and
# scan output ports, macro inputs, or the other functional pins. One that reaches more than one kind is
# counted as shared.
proc hold_buffer_loads {inst} {
    set loads {}
    set net [[$inst findITerm Y] getNet]
    foreach port [$net getBTerms] {
        lappend loads [expr {[string match scan_out* [$port getName]] ? "scan" : "functional"}]
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {[string match hold* [$load getName]]} {
            lappend loads {*}[hold_buffer_loads $load]
        } elseif {[[$term getMTerm] getName] eq "SI"} {
            lappend loads scan
        } elseif {[[$load getMaster] isBlock]} {
            lappend loads macro
        } else {
            lappend loads functional
        }
    }
    return [lsort -unique $loads]
}

proc report_hold_buffers {report stage} {
    set counts [dict create scan 0 macro 0 functional 0 shared 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set loads [hold_buffer_loads $inst]
        set kind [expr {[llength $loads] == 1 ? [lindex $loads 0] : "shared"}]
        dict incr counts $kind
    }
    set line [format "%s hold buffers: %d to scan inputs, %d to macro inputs, %d to other functional pins, %d shared" \
        $stage [dict get $counts scan] [dict get $counts macro] [dict get $counts functional] [dict get $counts shared]]
    set file [open $report a]
    puts $file $line
    close $file
    puts $line
}

# Gcell edges over capacity in a global route's congestion report, printed with the step's name. The
# report lists one violation for each edge, and holds nothing when no edge is over.
proc report_overflow {file step} {
    set edges 0
    if {[file exists $file] && [file size $file]} {
        set handle [open $file]
        set edges [llength [regexp -all -inline -line {^violation type:.*$} [read $handle]]]
        close $handle
        if {!$edges} {
            error "cannot read the congestion report $file"
        }
    }
    puts "Overflow $step: $edges gcell edges"
    return $edges
}
