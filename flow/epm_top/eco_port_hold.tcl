# The timing ECO (flow/epm_top/eco.tcl) with extra constraints for its repair, for the ECO stage
# (8_eco; the port hold stage 8_hold of the earlier layout, flow/epm_top/earlier_layout.mk): the SDC
# named in ECO_SDC (flow/epm_top/eco_port_hold.sdc) is read as soon as eco.tcl has read the sign-off
# SDC (in flow/epm_top/route_open.tcl), as a margin for this session only. eco.tcl itself is left as
# the earlier stages read it, so that none of them starts again.
proc eco_extra_constraints {command code result op} {
  if {[lindex $command end] eq "flow/epm_top/route_open.tcl"} {
    read_constraints $::env(ECO_SDC)
    puts "eco: extra constraints from $::env(ECO_SDC)"
  }
}
trace add execution source leave eco_extra_constraints
source flow/epm_top/eco.tcl
