# The timing ECO (flow/epm_top/eco.tcl) for the route fix stage (8_fix): nets of two or more pins
# that have neither a wire nor global-route guides get both. The ECO stage's timing ECO left five
# new hold-buffer nets without guides (its incremental global route rerouted 242 of the 248 nets
# that it listed), and the router, which routes only nets with guides, left them open with no
# violation counted (run record "AHB crossing at a core reset"). On such a database the global
# route that flow/epm_top/route_open.tcl runs at the start of the session gives guides to every
# net without wires (a trial of this stage's ECO on the ECO stage's database: 5 nets routed
# there). For nets that this session's own repair adds, each net still without a wire or guides
# just before the incremental global route ends has its pins disconnected and connected again,
# which puts it on the global router's list of changed nets. The ECO runs through
# flow/epm_top/eco_port_hold.tcl, so that it reads the margins of the SDC named in ECO_SDC
# (flow/epm_top/eco_port_margin.sdc). eco.tcl and eco_port_hold.tcl are left as the earlier
# stages read them, so that none of them starts again.
proc eco_open_nets {command op} {
  if {[lsearch -exact $command -end_incremental] < 0} {
    return
  }
  set block [ord::get_db_block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: [$net getName] had neither wire nor guides, its pins connected again"
    incr touched
  }
  puts "eco: $touched nets without wire or guides"
}
trace add execution global_route enter eco_open_nets
source flow/epm_top/eco_port_hold.tcl
