# Detailed routing of a top database that has wires already (the ECO stage), pass by pass. The router's own schedule treats such a database as incremental: its
# first three passes route only the nets without wires (ripup mode INCR), and each took as long
# on the top as a whole first pass of the route, about 45 minutes with 14 threads (run record
# "Top route in two stages"). One INCR pass with the router's parameters for its pass 0 is run
# here, then its repair passes 3 to 19, as far as the caller asks or until no violation is left.
# Each row: window size in gcells, offset, maze iterations, DRC cost, marker cost, fixed-shape
# cost, marker decay, ripup mode (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR), follow guides; a shape cost
# of 8 and a marker cost of 32, as the router's defaults.
set ::drt_step_passes {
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

# route_in_steps STEM FIRST LAST: rows FIRST to LAST of the schedule (0 is the INCR pass);
# reports go to STEM_drc.rpt (one a pass) and STEM_maze.log
proc route_in_steps {stem first last} {
  detailed_route -output_drc ${stem}_drc.rpt \
    -drc_report_iter_step 1 \
    -output_maze ${stem}_maze.log \
    -single_step_dr \
    -verbose 1
  foreach pass [lrange $::drt_step_passes $first $last] {
    drt::step_dr {*}$pass
    set left [drt::detailed_route_num_drvs]
    puts "route pass $first ([lindex $pass 7] mode): $left violations"
    incr first
    if {$left == 0} {
      break
    }
  }
  drt::step_end
}
