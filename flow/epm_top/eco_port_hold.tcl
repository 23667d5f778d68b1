# The timing ECO (flow/epm_top/eco.tcl) with extra constraints for its repair, for the ECO stage
# (8_eco, through flow/epm_top/eco_open_nets.tcl): the SDC named in ECO_SDC
# (flow/epm_top/eco_port_margin.sdc) is read as soon as eco.tcl has read the sign-off SDC (in
# flow/epm_top/route_open.tcl), as a margin for this session only.
proc eco_extra_constraints {command code result op} {
  if {[lindex $command end] eq "flow/epm_top/route_open.tcl"} {
    read_constraints $::env(ECO_SDC)
    puts "eco: extra constraints from $::env(ECO_SDC)"
  }
}
trace add execution source leave eco_extra_constraints
source flow/epm_top/eco.tcl
