# Tap and end cells, with rows kept clear of the macro halos

source flow/load.tcl

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y

write_db $out.odb
write_def $out.def
