source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

# The route starts again from the balanced tree, since repair_design stopped on an inconsistent
# parasitics state (EST-0104) after the balance's incremental routes in the same session.
read_db build/epm_top/7_route_balance.odb
set block [ord::get_db_block]
set congestion_report build/epm_top/7_repair_congestion.rpt
source flow/epm_top/route_open.tcl
source flow/epm_top/clock_balance.tcl
source flow/epm_top/hold_repair.tcl

# repair on routed wires
# The routed and extracted top lost 37 ps of setup on a strip path against this stage's estimate
# (+9.2 ps here, -27.7 ps at sign-off, run top_signoff), and its slices read up to 146 ps of clock
# slew that the estimate did not show, so setup keeps 40 ps in hand, hold 15 ps as in the slice,
# and slew 30% as in the slice's flow.
repair_design -slew_margin 30 -cap_margin 20
# The hops' nets are kept as planned, so repair cannot shorten them. With the hops on M6 and the
# clock balanced, about a hundred strip paths miss setup by up to 62 ps and a few miss hold by up
# to 12 ps here (run record "Top sign-off run"), which repair takes in a few passes; on the first
# trial, with 1,471 failing endpoints, setup repair took five minutes a pass.
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_last_gasp
# The router is put in its incremental mode ahead of hold repair: with the resizer on its own
# estimates, the hold buffers' nets made outside that mode crashed the incremental route after
# the legalization that follows (a segmentation fault, run top_rebuild).
global_route -start_incremental
repair_hold_on_fixed_wires 15 build/epm_top/7_route_repair_hold.spef

detailed_placement
global_route -end_incremental -congestion_report_file build/epm_top/7_repair_congestion_repaired.rpt -verbose

# Repair moves cells and wires, so the offsets are measured and balanced once more, without trims.
# (In an earlier flow the only balance came after repair, because repair_design had stopped on an
# inconsistent parasitics state, EST-0104, after the balance's own incremental route.)
estimate_parasitics -global_routing
balance_clock repair 0 {
  global_route -start_incremental
} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement -verbose
repair_antennas -iterations 5
check_antennas

# figures
estimate_parasitics -global_routing
clock_offsets
set report build/epm_top/7_route_repair_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_corners
report_design_area

write_db build/epm_top/7_route_repair.odb
