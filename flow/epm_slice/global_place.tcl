source flow/lib/platform.tcl
source flow/lib/timing.tcl

read_db build/epm_slice/3_power_grid.odb
set block [ord::get_db_block]
read_libraries SS
read_constraints constraints/epm_slice.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M2-M6

global_placement -density 0.60 -pad_left 1 -pad_right 1

# tie cells, one a load, beside it
# Synthesis leaves one tie cell for each constant, and repair does not buffer a constant net, so
# the buffers of the E-TAG's zero bits hung on one net with 0.42 ns of slew (run slice_signoff).
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# scan chains by location
source flow/epm_slice/scan_chains.tcl

write_db build/epm_slice/4_global_place.odb
