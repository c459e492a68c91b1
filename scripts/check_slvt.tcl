#!/usr/bin/env tclsh
# Share of super-low-VT cells in a placed or routed DEF

set limit_percent 35.0

if {$argc != 1} {
    puts stderr "usage: check_slvt.tcl DEF"
    exit 2
}
set def [lindex $argv 0]
set file [open $def]
set text [read $file]
close $file

set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
    puts "FAIL: no COMPONENTS section in $def"
    exit 1
}
set section [string range $text $start $end]
regexp {COMPONENTS (\d+) ;} $section -> declared

# Count by threshold voltage
# Macros and physical-only cells (taps, fillers, decaps) are left out, so the share is of logic cells.
set counts [dict create SL 0 L 0 R 0]
set listed 0
set logic 0
foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $section] {
    incr listed
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        if {[regexp {^fake} $master]} continue
        puts "FAIL: cell $master has no threshold voltage in its name"
        exit 1
    }
    dict incr counts $flavour
    incr logic
}
if {$listed != $declared} {
    puts "FAIL: $def declares $declared components and lists $listed"
    exit 1
}
if {!$logic} {
    puts "FAIL: no logic cells in $def"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $logic}]
puts [format "%-12s %8s %8s" flavour cells share]
foreach {flavour name} {SL SLVT L LVT R RVT} {
    puts [format "%-12s %8d %7.2f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $logic}]]
}
puts [format "%-12s %8d" total $logic]
if {$share > $limit_percent} {
    puts [format "FAIL: SLVT cells are %.2f%% of the logic cells, above %.0f%%" $share $limit_percent]
    exit 1
}
puts [format "PASS: SLVT cells are %.2f%% of the logic cells, within %.0f%%" $share $limit_percent]
