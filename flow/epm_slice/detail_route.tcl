read_db build/epm_slice/7_global_route.odb
set_routing_layers -signal M2-M6 -clock M4-M5

detailed_route -output_drc build/epm_slice/8_route_drc.rpt \
  -output_maze build/epm_slice/8_maze.log \
  -verbose 1

# antennas, on the real wires
check_antennas

write_db build/epm_slice/8_detail_route.odb
