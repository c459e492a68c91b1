# Timing-driven global placement

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parameter word register
# The word register belongs at the parameter macro. Left free, the placer strung its flops along the
# strip towards their lanes, and the macro's read data, which leaves from the lower end of its pin
# edge, ran east under and over band 0's pair. Global routing overflowed there, in the south margin and
# at the pair's pin edges. A region holds the flops in the rows above the macro, so that the read data
# runs up the channel and the register's long wires to the lanes pass above the macro pairs.
set dbu [$block getDefUnits]
set param_box [[lindex [macros_of $::env(PARAM_RAM_MASTER)] 0] getBBox]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set region [odb::dbRegion_create $block param_word]
if {[info exists ::env(PARAM_WORD_REGION)] && $::env(PARAM_WORD_REGION) eq "channel"} {
    # A lower core leaves too few rows above the macro, so the region takes the channel east of the
    # macro's pins, from the accumulator macros' height up. The register's wires to the lanes then
    # run above the pairs, where every layer has tracks, and not over the macros on M6 alone.
    set pair_left [$core xMax]
    set pair_top [$core yMin]
    foreach inst [macros_of $::env(ACC_RAM_MASTER)] {
        set pair_left [expr {min($pair_left, [[$inst getBBox] xMin])}]
        set pair_top [expr {max($pair_top, [[$inst getBBox] yMax])}]
    }
    odb::dbBox_create $region [expr {[$param_box xMax] + round($halo_x * $dbu)}] \
        [expr {$pair_top + round($halo_y * $dbu)}] [expr {$pair_left - round($halo_x * $dbu)}] [$core yMax]
} else {
    odb::dbBox_create $region [$core xMin] [expr {[$param_box yMax] + round($halo_y * $dbu)}] \
        [expr {[$param_box xMax] + round($halo_x * $dbu)}] [$core yMax]
}
set group [odb::dbGroup_create $region param_word]
set members 0
foreach inst [$block getInsts] {
    if {[string match $::env(PARAM_WORD_REGISTERS) [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    error "no instance matches PARAM_WORD_REGISTERS"
}
puts "Parameter word register: $members flops in region param_word"

# Global routing crowded the macros' pin edges, so the placer also looks at routes and spreads the
# cells where they crowd.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Partial blockages, such as those around the spare groups, steer global placement only. The detailed
# placer reads every blockage as hard and refuses the fixed cells under them.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out.odb
write_def $out.def
