# Second stage of the top's detailed route: from the first stage's database to the end.
# (The first stage is flow/epm_top/detail_route.tcl with DRT_STAGE=first; its DRT_STAGE=rest
# branch is no longer used.)
#
# On the first stage's database the router stopped in its first pass with DRT-1231, a pin
# without access point, on a scan flop's SE pin whose net the first stage had routed
# (run record "Second clean build"). Pin access itself finds an access point for every pin
# of that database (stdCellPinNoAp = 0 in the log), and it stops the same way when the access
# points stored in the database are used instead (-no_pin_access). As the flow's notes on
# routed-database ECOs advise, the wires of each net named so are destroyed and the router
# routes that net again from its guides, which stay in the database.
# flow/epm_top/drt_no_access.txt lists the pins (instance/pin), one a line, that stopped the
# router; a pin added there names the run that stopped on it.
read_db build/epm_top/8_detail_route_first.odb
set block [ord::get_db_block]
set out build/epm_top/8_detail_route

set f [open flow/epm_top/drt_no_access.txt]
set destroyed 0
foreach line [split [read $f] "\n"] {
  set pin [string trim [lindex [split $line "#"] 0]]
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "drt_no_access.txt: no instance in $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "drt_no_access.txt: no connected pin $pin" }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
    puts "wires destroyed: [$net getName] ([llength [$net getITerms]] pins), for $pin"
  }
}
close $f
puts "nets whose wires were destroyed: $destroyed"

set_routing_layers -signal M2-M7 -clock M2-M7

# The router's own schedule treats a database with wires as incremental: its first three passes
# route only the nets without wires (ripup mode INCR), and each of them took as long here as a
# whole first pass of the route (about 45 minutes with 14 threads, the 0th pass of this stage
# before it was stopped), with one net to route. This stage therefore runs the schedule pass by
# pass: one INCR pass with the router's parameters for its pass 0, then its passes 3 to 19, which
# repair violations where they stand (ripup modes DRC, NEARDRC and ALL in small windows), until
# none are left. Each row: window size in gcells, offset, maze iterations, DRC cost, marker cost,
# fixed-shape cost, marker decay, ripup mode (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR), follow guides;
# a shape cost of 8 and a marker cost of 32, as the router's defaults.
set passes {
  {7  0 3  8  0  8 0.95 3 1}
  {7  0 8  8 32 16 0.95 0 0}
  {7 -1 8  8 32 16 0.95 0 0}
  {7 -2 8  8 32 16 0.95 0 0}
  {7 -3 8  8 32 16 0.95 0 0}
  {7 -4 8  8 32 16 0.95 0 0}
  {7 -5 8  8 32 16 0.95 0 0}
  {7 -6 8  8 32 16 0.95 0 0}
  {7  0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
  {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0}
  {7 -6 8 16 32 32 0.95 0 0}
  {7 -3 8  8 32 32 0.95 1 0}
  {7  0 8 32 32 32 0.95 0 0}
  {7 -1 8 32 32 32 0.95 0 0}
}
# The first full route of the top was down to 5 violations after 16 passes (about three hours)
# and then stalled in three-minute stubborn passes, so the stage stops after these 18 passes and
# what is left goes to sign-off's routing check and the pending list (run record "Top sign-off run").
detailed_route -output_drc ${out}_drc.rpt \
  -drc_report_iter_step 1 \
  -output_maze ${out}_maze.log \
  -single_step_dr \
  -verbose 1
set n 0
foreach pass $passes {
  drt::step_dr {*}$pass
  incr n
  set left [drt::detailed_route_num_drvs]
  puts "stage pass $n ([lindex $pass 7] mode): $left violations"
  if {$left == 0} {
    break
  }
}
drt::step_end
check_antennas

write_db $out.odb
