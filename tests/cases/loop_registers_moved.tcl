#!/usr/bin/env tclsh
# Copy of a placed DEF with lane 3's loop registers moved to the east end of the strip, far from their
# macros and adder

lassign $argv source target
set file [open $source]
set lines [split [read $file] "\n"]
close $file

set moved 0
set result {}
foreach line $lines {
    if {[regexp {^(\s*- g_lane\\\[3\\\]\S*u_accumulate\.sum_s3\S* \S+ \+ PLACED \( )-?\d+( -?\d+ \) \S+ ;)$} \
            $line -> head tail]} {
        set line "${head}310000${tail}"
        incr moved
    }
    lappend result $line
}
if {$moved != 32} {
    puts stderr "$source: found $moved loop registers of lane 3, not 32"
    exit 1
}
set file [open $target w]
puts -nonewline $file [join $result "\n"]
close $file
