# Setup and hold margins on the paths from the top's input ports into the slices, read by the
# timing ECO of the ECO stage (flow/epm_top/eco_port_hold.tcl, ECO_SDC) over
# constraints/epm_top.sdc.
#
# The ECO times the slices by their views; flat timing (scripts/flat_timing.tcl) times each
# slice copy's own netlist and parasitics. On the final database of flow bc1b33d (run record
# "AHB crossing at a core reset"), the 38 flat setup misses at SS were all paths from egress ports
# into slices 2 and 3 (worst -19.7 ps), each 31.9 to 36.1 ps worse flat than by the views (worst
# +15.1 ps by the views), while the same paths kept 35 to 42 ps of flat hold at FF. The ports'
# budgets count from the clock arrival at one register (at_mean_arrival), which flat timing
# launches at its late arrival under the 5% derate, about 74 ps after the mean at SS, and the
# slices' views fold their own clock tree and input paths into one arc, with no derate. On the
# final database of flow f6ef1c2, whose ECO asked the views for 45 ps on those paths (40 ps here
# and the ECO's own 5), flat setup at SS was +0.1 ps (eg_src_ecid[67] into slice 3), so that
# path's gap is at least 44.9 ps. An extra 55 ps on the maximum input delay of the data ports
# into the slices, with the ECO's own 5 ps setup margin, asks the views' timing for 60 ps on
# those paths, which leaves about 15 ps flat at that gap.
source flow/epm_top/eco_port_hold.sdc
set eco_port_setup_ps 55
# the functional budget of the ingress and egress pipes in constraints/epm_top.sdc; the ECO
# runs in the flow's own mode, whose budgets are the functional ones
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ni {flow func}} {
  error "eco_port_margin.sdc: the margin is for the functional budgets, not mode $::env(SIGNOFF_MODE)"
}
set eco_port_max_ps [expr {400 + $eco_port_setup_ps}]
set eco_slice_data_inputs [get_ports {ig_valid* ig_tag* ig_port* ig_grp* ig_ecid* eg_valid* eg_vp* eg_src_ecid* eg_pcp* eg_dei*}]
set_input_delay {*}$eco_core_outside -max $eco_port_max_ps $eco_slice_data_inputs
