# Power of every instance of a signed-off layout at the typical corner, from the sign-off run's own
# layout, parasitics, port loads and switching activity (POWER_RUN, a sign-off output folder), twice:
# as the activity has it, and once more with every pin of every register held still but its clock.
# The second figure is the clock pin's internal power, which a register pays on each clock edge
# whether it loads or not. Written as a table to POWER_PINS_TSV.

set run $::env(POWER_RUN)
set platform $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT} {
    foreach lib [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/asap7sc7p5t_$lib
    }
}
# The macros' views that the sign-off wrote for its power run
foreach lib [lsort [glob $run/power/macro*.lib]] { read_liberty $lib }
read_db $run/layout/final.odb
set spef $run/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# Registers: every flop and latch of the kit (the clock gates count with the clock network)
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property $inst ref_name]]} continue
    lappend registers $inst
    set register([get_full_name $inst]) 1
}
if {[llength $registers] == 0} { puts "Error: no registers found"; exit 1 }

set table {}
foreach inst [sta::network_leaf_instances] {
    dict set table [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
}

# Every pin of a register but its clock keeps its duty and loses its transitions.
# The duties are all read before the first change, since each change makes the next read propagate
# the activity again.
set held {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}

set out [open $::env(POWER_PINS_TSV) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set clock_pin ""
    if {[info exists register($name)]} {
        set clock_pin [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
        incr count
    }
    puts $out [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}[dict get $table $name] $clock_pin] \t]
}
close $out
puts "REGISTERS $count"
