# Port buffers and electrical repair

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
repair_design

report_design_area

write_db $out.odb
write_def $out.def
