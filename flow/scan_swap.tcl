# Scan flop swap: every DFFHQN becomes the SDFH of the same drive, with its scan enable on scan_en

source flow/load.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set swaps [dict create]
foreach from $::env(SCAN_SWAP_FROM) to $::env(SCAN_SWAP_TO) {
    dict set swaps $from [[ord::get_db] findMaster $to]
}

# The SDFH has two more pins than the DFFHQN, so the master can't simply be swapped. Each flop is
# rebuilt under its own name with the same nets, and its scan input stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $swaps $from]} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            dict set nets [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $swaps $from] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left} {
    error "$left flops have no scan twin"
}

global_connect

write_db $out.odb
write_def $out.def
