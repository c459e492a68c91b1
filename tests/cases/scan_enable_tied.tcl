#!/usr/bin/env tclsh
# Copy of a stitched netlist in which the first scan flop has its scan enable tied low

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regexp -indices {\mSDFHx\d_ASAP7_75t_\w+\s+(?:\\\S+|\w+)\s*\([^;]*?\.SE\(([^()]*)\)} $text -> net]} {
    puts stderr "$source: no scan flop with a scan enable"
    exit 1
}
lassign $net first last
set text [string replace $text $first $last "1'b0"]

set file [open $target w]
puts -nonewline $file $text
close $file
