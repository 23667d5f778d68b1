source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

read_db build/epm_slice/6_clock_tree.odb
set block [ord::get_db_block]
read_libraries {SS FF}
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Clocks stay below M6. The tree's root nets carry double spacing, which the router cannot
# keep beside the reserved M6 tracks, and the top's buses run on those tracks.
set_routing_layers -signal M2-M6 -clock M4-M5

# a quarter of every layer left to the detailed router
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file build/epm_slice/7_congestion.rpt -verbose

# port budgets against the routed tree, read once its wires are known
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/epm_slice.sdc
set_propagated_clock [all_clocks]

# repair on routed wires
# Extraction after detailed routing read slews up to 12% above these estimates and setup
# 23 ps below them (run slice_route_112), so capacitance keeps 20% in hand and setup 25 ps. One
# 43 um net read 36% more wire capacitance once routed than estimated here, and its 254 ps of
# slew became 345 ps against 320 (run slice_signoff_2), so slew keeps 30%.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 15

# repaired cells legal and rerouted
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/epm_slice/7_congestion_repaired.rpt -verbose
check_placement -verbose

# antennas
# The ASAP7 technology LEF states no antenna rules, so both are expected to find nothing.
repair_antennas -iterations 5
check_antennas

# figures
estimate_parasitics -global_routing
set report build/epm_slice/7_global_route_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_corners
report_design_area
count_cells

write_db build/epm_slice/7_global_route.odb
