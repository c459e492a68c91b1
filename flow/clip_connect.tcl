# Release 1.4: the fix's connections on release 1.3's final database, without routing, for the
# equivalence proof that comes before the router touches a wire

source flow/load.tcl
source flow/connections.tcl

set changed [apply_connections $::env(CONNECTIONS) $::env(SPARE_PREFIX)]
set names [open $out.nets w]
foreach net $changed {
    puts $names [$net getName]
}
close $names

write_db $out.odb
write_equivalence_netlist $out.equiv.v
