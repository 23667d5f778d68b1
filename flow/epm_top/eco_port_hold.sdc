# Hold margin on the paths from the top's input ports into the slices, read with the setup margin
# of flow/epm_top/eco_port_margin.sdc by the timing ECO of the ECO stage over
# constraints/epm_top.sdc.
#
# The ports' budgets count from the mean clock arrival at the registers. With the slices timed by
# their views, as in sign-off, that mean takes in the strip's registers alone; flat timing
# (scripts/flat_timing.tcl) takes in every slice register too. On the final database of run
# top_clock_eco, the 105 hold misses of flat timing at FF were all port-to-slice paths, each
# 17.4 to 21.2 ps worse flat than in the views' timing (worst -9.6 ps flat, +11.0 ps in the
# views). A minimum input delay of -16 ps on the data ports that reach the slices, with the
# ECO's own 8 ps hold margin, asks the views' timing for 24 ps on those paths, which would leave
# about 3 ps in flat timing on the worst of them.
source /opt/signoff/sdc.tcl
set eco_core_outside [at_mean_arrival core_clk]
set eco_port_hold_ps 16
set eco_slice_inputs [get_ports {ig_valid* ig_tag* ig_port* ig_grp* ig_ecid* eg_valid* eg_vp* eg_src_ecid* eg_pcp* eg_dei*}]
# scan chains 21 on are the slices' chains; chain 20 is the fabric chain and 0 to 19 the strip's
for {set chain 21} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend eco_slice_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$eco_core_outside -min -$eco_port_hold_ps $eco_slice_inputs
