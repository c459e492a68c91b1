#!/usr/bin/env tclsh
# Copy of a floorplan DEF without its top twelve rows, so that the same cells fill a smaller core

lassign $argv source target
set file [open $source]
set lines [split [read $file] "\n"]
close $file

set heights {}
foreach line $lines {
    if {[regexp {^ROW \S+ \S+ -?\d+ (-?\d+) } $line -> y]} {
        lappend heights $y
    }
}
set heights [lsort -integer -unique $heights]
if {[llength $heights] < 24} {
    puts stderr "$source: too few rows"
    exit 1
}
set cut [lindex $heights end-11]

set kept {}
foreach line $lines {
    if {[regexp {^ROW \S+ \S+ -?\d+ (-?\d+) } $line -> y] && $y >= $cut} continue
    lappend kept $line
}
set file [open $target w]
puts -nonewline $file [join $kept "\n"]
close $file
