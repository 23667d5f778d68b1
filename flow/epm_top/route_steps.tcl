# Detailed route of a top database with wires, in a session of its own: the ECO stage writes its
# repaired database as STEM_unrouted.odb, and this session routes it (flow/epm_top/drt_steps.tcl),
# rows ROUTE_FIRST to ROUTE_LAST of the schedule, into STEM.odb (run by
# flow/epm_top/route_session.sh).
set stem $::env(ROUTE_STEM)
read_db ${stem}_unrouted.odb
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/epm_top/drt_steps.tcl
route_in_steps $stem $::env(ROUTE_FIRST) $::env(ROUTE_LAST)
check_antennas
write_db $stem.odb
