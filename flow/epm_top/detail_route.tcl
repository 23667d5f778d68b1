# Detailed routing of the top, in two stages that each write a database, so that a route that
# outlasts one working session is taken up where it stood rather than begun again: on this
# machine the slice's route took 2.3 times as long as on the last (run clean_build), and the top's
# first four passes took 104 minutes there.
#   DRT_STAGE=first  from the global route, three passes, to 8_detail_route_first.odb
#   DRT_STAGE=rest   from that database to the end, to 8_detail_route.odb
# The router marks every net that has wires as routed already, and in its first three passes on
# such a database it routes only the nets without wires; from the fourth it repairs violations as
# in one run. Seen on the flow's own small example design (gcd): one pass left 9 violations, the
# second run's first three passes held 13 as counted afresh, and its fourth ended at none. The
# route guides stay in the database. The second stage allows 20 passes.
if {![info exists ::env(DRT_STAGE)] || $::env(DRT_STAGE) ni {first rest}} {
  error "DRT_STAGE names the stage of the top's detailed route: first or rest"
}
if {$::env(DRT_STAGE) eq "first"} {
  read_db build/epm_top/7_global_route.odb
  set passes 3
  set out build/epm_top/8_detail_route_first
} else {
  read_db build/epm_top/8_detail_route_first.odb
  set passes 20
  set out build/epm_top/8_detail_route
}
set_routing_layers -signal M2-M7 -clock M2-M7

# The first full route of the top was down to 5 violations after 16 passes (about three hours)
# and then stalled in three-minute stubborn passes, so the router stops after 20 passes and what
# is left goes to sign-off's routing check and the pending list (run record "Top sign-off run").
# A report after every pass gives the places of the violations while the route still runs.
detailed_route -output_drc ${out}_drc.rpt \
  -drc_report_iter_step 1 \
  -output_maze ${out}_maze.log \
  -droute_end_iter $passes \
  -verbose 1
check_antennas

write_db $out.odb
