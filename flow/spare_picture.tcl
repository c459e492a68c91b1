# Picture of the spare groups among the macros, with every other cell and net left out

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Regions false} \
    $::env(PICTURE_FILE)
