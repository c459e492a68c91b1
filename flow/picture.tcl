# Picture of the routed block for the README

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill, the power mesh and the placement region of the parameter word would hide the cells and the
# signal wiring.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Regions false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_FILE)
