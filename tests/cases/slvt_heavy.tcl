#!/usr/bin/env tclsh
# Copy of a placed DEF with two logic cells in five SLVT cells and the rest LVT, 40% against a limit of 35%.
# RVT cells count as logic cells too.

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set index 0
set swapped 0
set lines {}
foreach line [split $text "\n"] {
    if {[regexp {^(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_(?:SL|L|R)(\s.*)$} $line -> head cell tail]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        if {$index % 5 < 2} {
            set line "${head}${cell}_ASAP7_75t_SL${tail}"
            incr swapped
        } else {
            set line "${head}${cell}_ASAP7_75t_L${tail}"
        }
        incr index
    }
    lappend lines $line
}
if {!$swapped} {
    puts stderr "$source: no logic cells to swap"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "$swapped of $index logic cells made SLVT"
