source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

# Last repair on a fresh route of the repaired and balanced top, with no clock edit after it.
# Each full route lays the clock nets a little differently from the incremental routes before it:
# the slices read 30 ps later against the strip after the repair stage's full route than at the
# end of the balance stage, and that stage's last balance then left setup at -11.3 ps and hold at
# -13.0 ps. Repair cannot run after a balance in the same session (EST-0104), so it runs here.
read_db build/epm_top/7_route_repair.odb
set block [ord::get_db_block]
set congestion_report build/epm_top/7_congestion.rpt
source flow/epm_top/route_open.tcl
source flow/epm_top/clock_balance.tcl
source flow/epm_top/hold_repair.tcl
puts "offsets on this route, before repair"
clock_offsets

# the margins of the repair stage
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_last_gasp
# The router is put in its incremental mode ahead of hold repair: with the resizer on its own
# estimates, the hold buffers' nets made outside that mode crashed the incremental route after
# the legalization that follows (a segmentation fault, run top_rebuild).
global_route -start_incremental
repair_hold_on_fixed_wires 15 build/epm_top/7_global_route_hold.spef

detailed_placement
global_route -end_incremental -congestion_report_file build/epm_top/7_congestion_repaired.rpt -verbose
check_placement -verbose
repair_antennas -iterations 5
check_antennas

# figures
estimate_parasitics -global_routing
clock_offsets
set report build/epm_top/7_global_route_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_corners
report_design_area

write_db build/epm_top/7_global_route.odb
