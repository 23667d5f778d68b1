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

# scan chains by location
source flow/epm_slice/scan_chains.tcl

write_db build/epm_slice/4_global_place.odb
