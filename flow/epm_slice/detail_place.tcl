source flow/lib/platform.tcl
source flow/lib/timing.tcl

read_db build/epm_slice/4_global_place.odb
set block [ord::get_db_block]
read_libraries SS
read_constraints constraints/epm_slice.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M2-M6

# The flow stops on an unconstrained endpoint or a port without a delay.
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "constraints leave paths untimed"
}

# port buffers, electrical and setup repair
estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
repair_design
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# figures
estimate_parasitics -placement
set report build/epm_slice/5_place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -through [get_pins -hierarchical u_*macro/*] -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  dict incr flavours $flavour
}
puts "placed cells without taps: $cells"
dict for {flavour count} $flavours {
  puts [format "flavour %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db build/epm_slice/5_detail_place.odb
write_def build/epm_slice/5_detail_place.def
